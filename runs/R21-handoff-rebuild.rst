.. ------------------------------------------------------------------
.. R21-handoff-rebuild.rst  Hand-off package, ECO flat timing, rebuild
.. ------------------------------------------------------------------

======================================================================
R21 Hand-off Package, Flat Timing of the ECO Assembly, Clean Rebuild
======================================================================

1 Hand-off package
==================

Until R20 ``make views`` collected the closed design's views alone, so
the early termination databases, which are the ones handed over, had
no views in ``build/handoff/``, the top's Liberty views were never
written through the changed partition's views, and the flat timing
report stayed in the build folder. ``make handoff`` (commit bd6c513)
now collects the package that integration takes:

.. list-table:: Contents of build/handoff
   :header-rows: 1

   * - Folder
     - Files
   * - ``vrc/``, ``vrc_pipe/``
     - GDS, LEF, Liberty for SS, FF and TT, netlist, SPEF, SDC of the closed design
   * - ``eco/vrc/``, ``eco/vrc_pipe/``
     - the same views of the early termination design, with ``6_final.odb`` and ``6_final.def``
   * - ``reports/``
     - ``flat_timing.txt``, ``flat_timing_eco.txt``, ``eco_changes.txt``
   * - ``doc/``
     - interface, budgets, integration notes, the ECO's description

The top's views of the ECO design are written by the flow's own view
script from a scratch root whose ``build/vrc`` and ``build/vrc_pipe``
are the ECO folders (``eco/layout.mk``), one corner a session. Its LEF
equals the closed top's in every line but the comments, as the
reassembly requires. Its clock-to-output arcs run from 197.8 to
972.0 ps at SS (971.9 ps for the closed top) and from 112.0 to 623.4 ps
at FF. The package held 51 files, listed with their checksums
in ``MANIFEST.sha256``; a second ``make handoff`` ran nothing again and
took 6 s.

2 Flat timing of the ECO assembly
=================================

``make flat-timing-eco`` times the reassembled top's netlist and
parasitics with eight copies of the changed partition's netlist and
SPEF, with the budgets of ``signoff/vrc_pipe_eco.toml``
(``BUDGET_TOML``, new in ``scripts/flat_timing.tcl``). Both flat
targets now run again only when an input's content changes. On R20's
databases, five sessions of two threads each:

=============  =============  ==============  ====================================
Figure         Closed design  ECO assembly    Where the ECO's worst lies
=============  =============  ==============  ====================================
Setup at SS    +21.1 ps       +21.1 ps        inside the partition
Hold at FF     +3.3 ps        +3.2 ps         ``u_pipe0`` class table write data
Boundary       +153.2/+27.1   +153.0/+27.1    setup SS, hold FF
Budget         +9.9 ps        +7.0 ps         ``cfg_term_threshold[0]``, ``u_pipe7``, FF
Skew (DR6)     27.4 ps        26.6 ps         SS
Verdict        FLAT PASS      FLAT PASS
=============  =============  ==============  ====================================

The threshold field, which the closed partition did not read, now
starts the worst input hold of every copy (7.0 to 10.3 ps inside the
copy at FF). The partition alone holds +2.8 ps at FF in its sign-off;
flat, its worst hold is +3.2 ps.

3 Rebuild from an empty build folder
====================================

R17 and R18 restarted the top from R16's driver sizing, and R20 ran
only the finishing stage again, so the signed-off layout had not come
from one run of the committed files. A fresh clone at commit bd6c513,
with ``build`` linked to an empty folder, ran ``make signoff``. While
the top was being built, ``make eco-rtl eco-vrc_pipe`` ran beside it in
the same clone, since its rules read only the finished partition;
``make signoff`` then found the ECO partition built and ran it no
more.

Stage times, from the databases' times of writing:

========================================  ==========
Stages                                    Time
========================================  ==========
Partition, synthesis to GDS               18 min
Top, synthesis to global route            17 min
Top, detailed route                       50 min
Top, repair, routed ECO, driver sizing    72 min
Top, three repeater passes                63 min
Top, finishing                            2 min
Early termination partition (beside)      37 min
========================================  ==========

Every file that a check or a later level reads came out equal byte for
byte to the build of R18 to R20: the partition's databases, DEF, GDS,
SPEF, netlist and views; the top's DEF, GDS, SPEF and netlist; the
ECO partition's database, GDS, SPEF, netlist and views. The top's
databases from ``5_2_repair`` on differ in bytes only (9.6 million of
57 million in ``5_2_repair.odb``, all after byte 8.79 million), and the
DEFs written from ``5_2_repair.odb`` and ``5_3_eco.odb`` of both builds
are equal, so the difference lies in data that the DEF does not carry,
such as routing guides or pin access. The layout is therefore R18's,
whose picture is ``R18-vrc-final.png``. The intermediate SPEFs
(``5_route.spef`` and the repair stages') carry their date, and no rule
reads them as an input.

The sign-off runs of ``make signoff`` in the clone, without
``--record``:

================================================  ===================================================
Step                                              Result
================================================  ===================================================
``signoff run signoff/vrc_pipe.toml``             SIGNOFF PASS vrc_pipe: 27 passed, setup +21.1 ps, hold +3.7 ps
``signoff run signoff/vrc.toml``                  SIGNOFF PASS vrc: 29 passed, setup +23.4 ps, hold +6.4 ps, power 320.55 mW
``make targets-vrc_pipe targets-vrc``             every target PASS, facing registers 40.4 ps at SS, pin slew 288.5 ps, IR 1.66 and 1.67%
``make flat-timing``                              FLAT PASS, setup +21.1 ps SS, hold +3.3 ps FF, budget +9.9 ps
``make scan-shift``                               4 of 4 and 36 of 36 chains
``make fourstate``                                rtl and gates PASS
``make slot-hold``                                2 of 2 runs
``signoff run signoff/vrc_pipe_eco.toml``         SIGNOFF PASS vrc_pipe_eco: 28 passed, setup +19.9 ps, hold +2.8 ps
``signoff run signoff/vrc_eco.toml``              SIGNOFF PASS vrc_eco: 30 passed (figures not copied before the machine was replaced)
``make eco-vrc``                                  DEF, SPEF and netlist equal the frozen top's; GDS equal to R20's
``make flat-timing-eco``                          not read: the log was lost with the machine
``make handoff``                                  not read: the log was lost with the machine
================================================  ===================================================

The clone lies outside the project's usual folder, so sign-off found no
locked limits beside it and gave ``lock`` as not applicable; the
project's own copy of the limits under ``signoff/`` was read as
always. Both ``record`` checks passed against ``runs/signoff.csv``.

The machine was replaced before the end of the run's log was read, and
the clone, its build folder and the log went with it. The last two
rows are therefore unknown for this run; R22 repeats ``make signoff``
from an empty build folder on the new machine.

4 Open
======

Nothing stands in ``signoff/pending``. The weaknesses of the README
are unchanged: among them the facing registers' 5.1 ps to their
target, the partition's hold of +3.7 ps at FF, and the two top mutants
that only ``make slot-hold`` catches.
