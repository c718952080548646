.. ------------------------------------------------------------------
.. R31-vrc-rebuild.rst     The top rebuilt on the partition's final views
.. ------------------------------------------------------------------

===========================================================================
R31 The Top Rebuilt on the Partition's Final Views, Finished and Signed Off
===========================================================================

R30 left the top on the ring-fix RTL laid out again from an empty build
folder through driver sizing, its first repeater pass stopped by one M6
short against ``u_pipe1``. The machine was replaced again before R31,
and its build folder was gone, so R31 builds both levels once more
from an empty folder. It finds why R30's rebuild did not repeat R28's
top, mends the view rule that caused it, changes the routed stages'
retries, finishes the top with a second run of the last-misses stage,
and signs off both levels and the early termination ECO; one target
of the project's own, the clock arrival of the top registers that face
the partitions, is missed.

1 Why R30's rebuild differed from R28's
=======================================

The first ``make final-vrc`` of R31, from an empty folder at commit
3e3652f, had placed the top and was building its clock tree before the
partition had been placed: the partition's views came from the newest
partition database found when they were written
(``$(firstword $(wildcard ...))`` over ``6_final`` to ``2_floorplan``),
the views' only prerequisite was the partition's floorplan, and the
top's floorplan needs only the views. The top's stages thus ran on
views written from the partition's floorplan, whose clock tree paths
the view writer sets to zero before a tree exists. R30's stage table
shows the same: its top global route ended at 08:45, a minute before
the partition's ``6_final``. R30's whole rebuilt top, the top that
stopped at its first repeater pass, was laid out on such views, and a
second ``make`` would have laid it out again on the final views.

That run was stopped. Commit 7076b45 writes the partition's views from
``build/vrc_pipe/$(VRC_PIPE_VIEW_STAGE).odb``, ``6_final`` unless named,
with that database as a real prerequisite, so the top's floorplan waits
for the partition's finish; CI writes its views from the placement by
naming ``VRC_PIPE_VIEW_STAGE=3_place``. The build of this record ran
``make final-vrc_pipe abstract-vrc_pipe`` before ``make final-vrc``.

2 Retries of the routed stages
==============================

Commit 3e3652f moves the routed stages' incremental route and its
retries into ``flow/vrc/reroute.tcl``, used by the repeater passes and,
new, by ``5_8_drive``, and changes what a retry takes:

- besides the nets in a violation and the nets of cells within 0.5 um
  of it, every signal net whose routed wire passes within 2 um of it.
  R30's short lay in a column channel with no cell near it, so its
  retry routed the violating net alone, beside the same neighbours;
- a net without a partition pin loses its own global guides on a
  retry: on the layers that the partitions' views block, its widened
  guides end at the last whole gcell outside each partition, and only
  the gcells of its own cell pins stay open on every layer. A global
  guide on a gcell that a partition's edge cuts let the router keep a
  wire 59 nm inside ``u_pipe1``'s outline;
- both windows grow by their own size after a route that leaves no
  fewer violations than the one before; the retries end after two such
  routes, after a route that leaves more, or after five routes.

The retry has been run once, in a scratch session on this record's
``5_route.odb`` with the detailed router replaced by a stub that
reported one M6 short at R30's place (on ``beam_sample[54]``, the net
whose wire lies nearest) and then none: it took 56 nets with wires
within 2 um and none from cells, gave them widened guides in 5 s, and
of their 1,517 guides none on a blocked layer overlaps a partition
(12 overlap one on M7, which the views leave free). No real route of
the top has yet left a violation for it to mend.

3 The rebuild
=============

``make final-vrc_pipe abstract-vrc_pipe`` and then ``make final-vrc``
ran from an empty build folder at commit 3e3652f (the view rule of
commit 7076b45 was committed while the top's detailed route ran; the
views were already the finished partition's). Beside them ran the
early termination partition (``make eco-vrc_pipe``, four threads) and
CI in a fresh clone twice. Every stage repeated R28's and R30's
figures where those exist:

=================================  ======  ===================================================
Stage                              Ended   Result (setup WNS at SS, hold at FF, ps)
=================================  ======  ===================================================
partition ``6_final``              22:27   +21.1, +3.7, 0 violations, as R6
early termination partition        23:07   +21.1, +4.1, as R23
top placement, tree, global route  22:42   global route -76.8 after repair, overflow 0, as R28
top ``5_route``                    23:29   0 violations (47 min)
``5_2_repair``                     23:53   -146.4 before, as R28; 330 cells, 671 nets routed
``5_3_eco``                        00:19   -113.9 before, as R28
``5_4_size``                       00:44   -82.7 before, as R28; -23.5 after
``5_5_repeat``                     01:16   -59.8 before; 491 nets selected, 488 repeated
                                           (1,397 repeaters), 1 clock leaf moved, 1,921 nets
                                           routed again; 29,968, 600, 178, 4, 0 violations in
                                           one route, as R30
``5_6_repeat``                     01:36   23 nets, 33 repeaters, 6 drivers, 63 nets, 0
                                           violations, as R30
``5_7_repeat``                     01:55   4 nets, 3 repeaters, 5 nets, 0 violations, as R30;
                                           ``clknet_leaf_96_clock_north_net`` listed at 70.1 ps
``5_8_drive``                      02:17   port budgets refer to ``beam_voxel[190]`` (clk) and
                                           ``reg_out[4]`` (reg_clk); -23.1 before; 2 buffers
                                           added (``_01852_``, ``_03426_``), leaf 96's buffer
                                           moved 40.6 um to its six sinks' middle, 93 threshold
                                           swaps in place, 4 pins moved, 27 nets routed, 0
                                           violations; +20.1 and +5.2 on the stage's estimates
``6_final``                        02:19   setup +17.7 at SS, hold -6.0 at FF (one endpoint),
                                           23,141 cells, SLVT 0.9%
=================================  ======  ===================================================

One fault of the checksum scheme showed on the way: two makes started
in the same second (the early termination top and flat timing) both
rewrote the top's ``2_floorplan.odb.sum.new``, and one of them, most
likely reading the other's partial file, ran the top's floorplan again. Its database
came out byte for byte the same, so no later stage ran again, but two
makes must not evaluate the same stages at once; from then on the
project's own targets ran one make at a time.

CI in a fresh clone with an empty HOME passed at commit 3e3652f in
17.3 minutes and at commit 7076b45, with the views written from the
placed partition by name, in 21.2 minutes.

The finishing stage's hold miss is a scan path:
``beam_sample[42]`` to ``beam_row[32]``'s SI through two hold buffers,
-6.0 ps at FF, with the capture clock at 322.0 ps where ``5_8_drive``
had estimated 310.7 ps. ``beam_row[32]`` hangs on
``eco_clock_split_1_net``, whose buffer and leaf 96's buffer both hang
on the trunk ``net6127`` (driver ``wire6128``, 11 sinks). Moving leaf
96's buffer had that trunk routed again, and the stage repaired hold on
the trunk's placement estimate.

4 Sign-off of the finish with ``5_8_drive``
===========================================

``signoff run signoff/vrc.toml --record -j 6`` on that ``6_final``
(49.7 minutes, drc 44 of them) ended ``SIGNOFF FAIL vrc: 28 passed;
failed: slack, levels``:

- ``clocks`` passed: ``5_8_drive``'s move of leaf 96's buffer mended
  R30's clock slew miss (66.5 ps at TT on its four flops);
- ``slack``: setup at SS in ``func`` -6.3 ps, ``pix_out_ready`` to
  ``pix_out_data[59]``, 5 of 8,708 endpoints (-19.3 ps in all), against
  R30's -21.9 ps on 43; hold at FF -6.0 ps on the scan path above, in
  both ``func`` and ``shift``, 1 endpoint;
- ``levels``: the partition's GDS had no sign-off run of its own in this
  build folder, since the folder was new; the partition's run was
  started after it.

A one-corner session (SS only, SPEF read before the SDC, as sign-off
reads them) on the same database reproduced -6.3 ps and sign-off's
reference register, ``beam_voxel[165]`` at 440.4 ps; ``5_8_drive``'s own
reference, ``beam_voxel[190]``, arrives at 441.3 ps in it, so the
reference is no longer the cause. The path changed in the stage: its
setup repair resized cells and moved pins, so that ``pix_out_ready``'s
logic now reaches ``pix_out_data`` through ``place4705`` (64 loads)
rather than ``place4704`` (48 loads), and the stage read the changed
nets on placement estimates: +20.1 ps at the worst ``pix_out_data``
endpoint there, -6.3 ps in sign-off after their route.

5 A second run of the last stage
================================

The stage's setup and hold repair run on placement estimates for the
nets that it changes, so a second run on its own extraction reads what
the first left. The stage script takes ``SOURCE_STAGE`` and
``DRIVE_STAGE`` from the environment, and ``5_9_drive`` runs it on
``5_8_drive``'s extraction; ``6_final`` now starts from ``5_9_drive``.
``make drive2-vrc`` ran ``5_8_drive`` again (the script had changed;
same result) and then ``5_9_drive``:

- its reading before, two corners loaded, SPEF before SDC: setup -7.6
  ps at SS on the same ``pix_out_data`` endpoints (sign-off -6.3), hold
  -6.0 ps at FF (sign-off -6.0); no signal net over 290 ps and no clock
  leaf over 58 ps;
- one hold buffer; setup repair with 1 buffer, 54 cells resized (39 of
  them threshold voltage swaps in place) and pins swapped on 26 cells
  (101 pins on another net); +20.0 and +5.0 ps on its estimates;
- 18 cells moved or added, 66 nets routed again: 59, 38, 2, 2, 0
  violations in one route.

``6_final`` (``make final-vrc``), the flow's own reading with the SDC
read before the parasitics: setup +20.6 ps at SS, hold +2.4 ps at FF.
The one-corner session of section 4 reads +57.1 ps on
``pix_out_data[59]`` now, with the reference register
``u_pixel_gather.gather_data[31]``.

``R31-vrc-final.png`` (the picture rule's two commands run by hand on
``6_final``, since a second make beside the running one could misjudge
the stage checksums) shows this layout.

6 Sign-off of the finish with ``5_9_drive``
===========================================

The partition's own run in this build folder came first, so that the
top's ``levels`` check finds it: ``signoff run signoff/vrc_pipe.toml
--release -j 6`` ended ``SIGNOFF PASS vrc_pipe: 29 passed`` in 16.3
minutes, R6's figures again.

``signoff run signoff/vrc.toml --record -j 6`` on ``6_final`` (50.9
minutes) ended ``SIGNOFF PASS vrc: 30 passed; not applicable: frozen,
antenna, rebuilt, record``. Its figures, now in ``runs/signoff.csv``:

==========================  ======================================================================
Check                       Figure
==========================  ======================================================================
setup, ``func``, SS         +17.7 ps, ``vox_in_data[84]`` to ``u_voxel_input.capture_data[84]``;
                            outputs +109.2 ps
hold, FF                    +2.4 ps, ``beam_sample[42]`` to ``beam_row[32]``'s SI, ``func`` and
                            ``shift``; +30.0 ps at SS
slew, capacitance           0 pins over; worst slew 0.287 ns at SS (``_27636_/C``)
clock slew                  48.1 ps at TT (``u_voxel_input.capture_data[1]``), 0 of 3,453 over
port skew                   20.2 ps at SS against 45.45 (331 port registers)
IR                          1.23% VDD, 1.25% VSS
drc                         3 of 3 (245 of 1,222 windows), 46 minutes
cells, wire                 23,144 placed cells, 482,150 um of wire, 0 router violations
power                       320.7 mW
==========================  ======================================================================

7 Flat timing and the own checks
================================

Run one make at a time after the sign-off had started, on the databases
of section 5:

======================================  ==============================================================
Target                                  Result
======================================  ==============================================================
``make flat-timing``                    FLAT PASS; setup +9.0 ps at SS, hold +2.4 ps at FF, boundary
                                        paths +27.4 ps setup (top to ``u_pipe3``) and +29.3 ps hold,
                                        budgets +10.7 ps at worst, skew -8.3 to +5.1 ps at SS and +5.8
                                        to +22.0 ps at FF
``make scan-shift``                     4 of 4 partition chains, 36 of 36 top chains
``make start-state-gates``              START STATE PASS, 9 of 9 runs on the RTL and both routed
                                        netlists, 2,883,415 RAM accesses
``make eco-vrc``                        the early termination top reassembled on this layout (31 s)
``make start-state-gates-eco``          START STATE PASS, 9 of 9
``make flat-timing-eco``                FLAT PASS; setup +8.0 ps at SS, hold +2.4 ps at FF, budgets
                                        +10.0 ps at worst
``make scan-shift-eco``                 4 of 4 and 36 of 36, chain 2 at 886 flops
``targets-vrc_pipe``, ``targets-vrc``   the target scripts run by hand with the Makefile's arguments,
                                        so as not to start a second make: every target met but the
                                        top's ``port_clock`` (below)
======================================  ==============================================================

The top's clock target misses: the top registers that face the
partitions' pins should arrive within 45.5 ps of the top's mean; at SS
they span -33.7 to +70.7 ps around 411.9 ps (55.5 ps at FF, 61.2 ps at
TT). The late ones are a cluster in the north-east on the trunk
``net6127``: ``beam_fx[31]``, ``beam_row[35]`` and ``beam_fx[32]`` at
482.6 ps, nine more at 466.7 to 471.9 ps (``eco_clock_split_1_net``
among them), and leaf 96's sinks at 458 to 462 ps. The same script
with a listing added, run in a scratch copy on ``5_7_repeat`` and its
extraction, read 60.7 ps at SS there, so the miss predates
``5_8_drive``, whose reroute of ``net6127`` added 10 ps. R18's layout
on the previous RTL read 40.4 ps; this RTL's layouts since R28 had not
been measured. Sign-off's port skew, flat timing's budgets and
boundary paths, and setup and hold all pass with these arrivals; the
target is open.

8 Early termination top and hand-off
====================================

The early termination partition of section 3 had no sign-off run of
its own in this build folder, and the reassembled top's first sign-off
stopped at once for want of ``build/eco/designs/vrc.json``, which
``make eco-rtl`` writes and which only ``make signoff`` had called
before ``eco-vrc``; that run was stopped and ``make eco-rtl`` made.
Then, on the tree of commit cf7a4a2:

=====================================================  =========================================================
Run                                                    Result
=====================================================  =========================================================
``signoff run signoff/vrc_pipe_eco.toml --release``    SIGNOFF PASS vrc_pipe_eco: 30 passed (18.2 minutes)
``signoff run signoff/vrc_eco.toml --record``          SIGNOFF PASS vrc_eco: 31 passed (57.2 minutes); frozen 8
                                                       of 8 against the top of section 6, setup +17.7 ps, hold
                                                       +2.4 ps, faults 2 of 2, IR 1.25%
``make handoff``                                       52 files, ``runs/R31-handoff.sha256``; each of the twelve
                                                       SDC files loads in its own folder and gives its level's
                                                       constraints (the top's count from ``beam_voxels[111]``,
                                                       the register that the flow's session picks)
=====================================================  =========================================================

``signoff run signoff/vrc.toml --release -j 5 --out
build/signoff/release_vrc`` on the same databases, after the record
run had written ``runs/signoff.csv``, ended ``SIGNOFF PASS vrc: 31
passed; not applicable: frozen, antenna, rebuilt`` (60.7 minutes).
CI in a fresh clone with an empty HOME passed at commit cf7a4a2 in
28.3 minutes, beside the sign-off runs.

9 State
=======

At the tree of commit cf7a4a2 with the flow of commit 8b81720, both
levels and the early termination ECO pass sign-off: the partitions and
the top at the release bars, the early termination top in a record
run. The top's target for
the clock arrival of the registers facing the partitions is missed
(``signoff/pending``, row ``vrc_port_clock``). Not run in R31: ``make
signoff`` as one target, and the early termination top at the release
bars. The retry of the routed stages' route has not yet met a real
violation.
