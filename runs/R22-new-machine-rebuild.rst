.. ------------------------------------------------------------------
.. R22-new-machine-rebuild.rst  Rebuild on a new machine, voxel trip
.. ------------------------------------------------------------------

==================================================================
R22 Rebuild on a New Machine, Voxel Trip Check of the Partitions
==================================================================

1 Cause
=======

The machine that held the build folder of R18 to R21 was replaced, and
the build folder, the clone of R21 and its log went with it. Nothing of
the layouts is committed, so every result had to come again from the
committed files alone. The new machine has the same kind: 15 cores,
47 GB of memory, signoff 1.6d, OpenROAD 26Q2, Yosys 0.69.

2 Voxel trip check
==================

The beat-to-slot assertion of the top covers the first three cycles of
the five-cycle voxel trip (Theremin-VRC Budgets, section 6); the
partition's two stages were not checked. ``make slot-hold`` (commit
59ba07e) now also builds one ``vrc_voxel_trip_check`` for each of the
eight partitions, on its ports and registers by hierarchical name:

- cycle 4: the input register's ``slot_valid`` equals the beam port's
  valid one cycle before, and on a slot its voxel and weights equal the
  ports' values of that cycle;
- cycle 5: after a slot in the input register, the resampler's first
  stage holds the low voxel, the lane step and both weights of that
  slot; in every other cycle it holds its values;
- the slot clock ticks at an edge exactly when its gate's enable (a slot
  in the input register, the partition's reset or scan) stood before it.

The register checks are made only with the partition's reset released
and scan off; the tick check judges every edge. Each run ends with the
number of slot cycles, hold cycles and edges without a tick checked in
every partition, and fails where a partition checked none of one kind.
Results, on the RTL:

=============  ======================================================  ==========
Run            Slot cycles checked in each partition                   Result
=============  ======================================================  ==========
bubbles        2,144 (11,560 hold cycles and edges without a tick)     PASS
backpressure   21,968                                                  PASS
=============  ======================================================  ==========

Three copies of the RTL with one change each were run through the
same script:

==========================================================  ==================================================
Change                                                      Result
==========================================================  ==================================================
resampler stage 1 takes ``weight_y`` for ``weight_x1``      both runs fail: ``voxel trip of partition 0 ... weight_x1``
input register takes ``beam_fx`` for ``weight_y``           both runs fail: ``voxel trip of partition 0 ... weight_y``
slot clock gate enabled in every cycle                      both runs fail: ``slot clock of partition 0 ticked without its enable``
==========================================================  ==================================================

Before the slot clock's ticks were checked (commit 59ba07e), the third
copy failed only in the bench's frame check: with the gate always open,
the resampler's first stage loads again in a cycle without a slot, but
the input register then still holds the last slot's values, since the
top's slot register holds them through a freeze, so the stage loads
the same values. The tick check, added for that reason, fails it at the
first edge after reset.

3 Rebuild
=========

``make signoff`` ran in the project's folder, started at commit
34c4e4c, with ``build`` linked to an empty folder. The two commits made
while it ran (a997383, R21's record; 59ba07e, the tests of section 2)
changed no file that a layout stage or a sign-off run reads, and
``make slot-hold`` within the run read 59ba07e's tests. ``make eco-rtl eco-vrc_pipe`` ran beside it, four
threads, once the partition was finished. Stage times, from the
databases' times of writing:

========================================  ==========
Stages                                    Time
========================================  ==========
Partition, synthesis to GDS               14 min
Top, synthesis to global route            12 min
Top, detailed route                       41 min
Top, repair, routed ECO, driver sizing    67 min
Top, three repeater passes                59 min
Top, finishing                            2 min
Early termination partition (beside)      31 min
========================================  ==========

The layouts written by the old machine are gone, so the new files
could be compared only with what is committed. The pictures of both
finished layouts (``make picture-vrc PICTURE_STAGE=6_final`` and the
same for ``vrc_pipe``) equal ``R18-vrc-final.png`` and
``R6-vrc_pipe-final.png`` byte for byte, and every figure that the
sign-off runs compare with ``runs/signoff.csv`` matched (``record``
passed at every level). The handoff package's checksums are committed
as ``R22-handoff.sha256`` (written by ``make handoff`` as
``build/handoff/MANIFEST.sha256``), so that a later rebuild can be
compared file by file.

Results of ``make signoff``:

================================================  ===================================================
Step                                              Result
================================================  ===================================================
``signoff run signoff/vrc_pipe.toml``             SIGNOFF PASS vrc_pipe: 28 passed, setup +21.1 ps, hold +3.7 ps, 38.27 mW
``signoff run signoff/vrc.toml``                  SIGNOFF PASS vrc: 30 passed, setup +23.4 ps, hold +6.4 ps, 320.55 mW, drc 18 min
``make targets-vrc_pipe targets-vrc``             every target PASS: utilisation 52.03%, facing registers 40.4 ps at SS, pin slew 288.5 ps, IR 1.66 and 1.67%
``make flat-timing``                              FLAT PASS, setup +21.1 ps SS, hold +3.3 ps FF, budget +9.9 ps, skew 27.4 ps
``make scan-shift``                               4 of 4 and 36 of 36 chains
``make fourstate``                                rtl and gates PASS
``make slot-hold``                                2 of 2 runs, voxel trip in all eight partitions
``signoff run signoff/vrc_pipe_eco.toml``         SIGNOFF PASS vrc_pipe_eco: 29 passed, setup +19.9 ps, hold +2.8 ps, 38.31 mW
``signoff run signoff/vrc_eco.toml``              SIGNOFF PASS vrc_eco: 31 passed, setup +23.4 ps, hold +6.4 ps, 320.81 mW, frozen 8 of 8, drc 20 min
``make flat-timing-eco``                          FLAT PASS, setup +21.1 ps SS, hold +3.2 ps FF, budget +7.0 ps at FF, skew 26.6 ps
``make handoff``                                  51 files with checksums
================================================  ===================================================

Sign-off found the locked limits in this run, so ``lock`` ran and
passed at every level (28, 30, 29 and 31 passed,
against 27, 29, 28 and 30 in R21's clone). ``make eco-vrc`` found the
reassembled top's DEF, SPEF and netlist equal to the frozen top's. The
ECO flat timing repeats R21's table (section 2 of its record) in every
figure; the last two steps of R21, whose output was lost, are thus
known to pass on these databases.

The package's databases (``6_final.odb``) are listed in the checksum
file too; R21 found the top's databases from ``5_2_repair`` on to
differ between two builds in data that the DEF does not carry, so a
later rebuild may differ there while every DEF, GDS, SPEF, netlist and
view is equal. The package's documents change with every edit of
their sources.

4 Open
======

Nothing stands in ``signoff/pending``. The README's weaknesses stand,
less the partition's unasserted voxel trip stages.
