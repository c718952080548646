.. ------------------------------------------------------------------
.. R19-finish-checks.rst  Finishing stage's route count, sign-off again
.. ------------------------------------------------------------------

==========================================================
R19 Finishing Stage's Route Count and Sign-off Again
==========================================================

1 Changes
=========

R19 changes no design, constraint or layout stage before the finishing
stage. It started from R18's build folder.

- ``flow/lib/finish.tcl`` and ``flow/lib/drc_count.tcl`` (commit
  36c0776): when the finishing stage buffers flops left on a trunk net
  (its clock ECO), the incremental detailed route that follows is now
  held to no violation, as the routing and the routed repair stages
  are; the stage saves ``6_final_failed`` and stops otherwise. The
  count refuses a missing report and a report with text but no
  violation, instead of reading either as clean. It closes the weakness
  "the finishing stage does not count the DRC report of its incremental
  route after a clock ECO".
- ``tests/drc_count/test.tcl`` (in ``make ci``) feeds the count an
  empty report (0), a report with two violations (2), an unparsed
  report and a missing one (both refused): 4 of 4 cases pass. Two
  scratch copies of the count, one reading a missing report as 0 and
  one returning 0 always, each failed one case (``drc_count: 1 of 4
  cases failed``, exit 1). On the router's own reports in the build
  folder the count read 6 and 1 violations in the routing stage's
  intermediate reports (``5_route_drc.rpt-10.rpt`` and ``-20.rpt``) and
  0 in each stage's final report at both levels.
- ``tests/scan/run.sh`` (commit d03c964): the top's scan shift build
  failed once in this run at the link (``undefined reference to
  Vvrc_pipe::eval_step()``). Its log shows the partition verilated twice
  at once: Verilator's makefile for a hierarchical build gives the
  block's source and makefile one rule with two targets, and under
  two make jobs both ran into the same folder. The top is now built
  with one job (96 s, against 66 s in R18).

Neither level took the clock ECO in R18 or R19 (no flop on a trunk
net), so the new count's stop was not exercised on a database; only the
count itself was, by the test above.

2 Rebuild
=========

``make final-vrc_pipe`` and ``make final-vrc`` (eight threads) ran only
the finishing stage at each level, in 51 s and 2 min 20 s. The
databases, DEF and netlists are equal byte for byte to R18's; the GDS
and SPEF files differ from R18's, the SPEF in its ``*DATE`` line. The
layout picture is equal byte for byte to R18's (``R18-vrc-final.png``).
The finishing stage's own report read setup +21.1 ps and hold +3.7 ps
at the partition, +23.4 ps and +6.4 ps at the top.

Since the partition's GDS and SPEF are new files, the early termination
partition was built again from them (``make eco-rtl eco-vrc_pipe
eco-vrc``, 31 minutes): 90 cells added, none moved, 118 nets routed
again in two repair rounds, the stage's own final slack +19.9 ps setup
at SS and +1.7 ps hold at FF, as in R18; the reassembled top's
database, DEF, SPEF and netlist equal the frozen top's.

3 Sign-off
==========

Every run below ended as shown; the figures are R18's, unchanged, and
``--record`` wrote the same rows to ``runs/signoff.csv``. Paths through
the SRAMs rest on their typical-only views, so those slacks are
estimates.

=========================================  ========  ============================================================
Run                                        Time      Verdict
=========================================  ========  ============================================================
``signoff run signoff/vrc_pipe.toml``      7.7 min   SIGNOFF PASS vrc_pipe: 27 passed; setup +21.1 ps, hold +3.7 ps
``signoff run signoff/vrc.toml``           20.0 min  SIGNOFF PASS vrc: 29 passed; setup +23.4 ps, hold +6.4 ps,
                                                     power 320.55 mW
``signoff run signoff/vrc_pipe_eco.toml``  4.7 min   SIGNOFF PASS vrc_pipe_eco: 28 passed; setup +19.9 ps,
                                                     hold +2.8 ps
``signoff run signoff/vrc_eco.toml``       17.2 min  SIGNOFF OPEN vrc_eco: 29 passed; open: frozen
=========================================  ========  ============================================================

Each ran with ``-j 11 --record`` but the partition's (``-j 7``, beside
the top's finishing stage). The top's ECO run was also made once before
the rebuild, on R18's files (17.7 min), with the same verdict. Its one
open item is still the tool's stop::

    OPEN  frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself [open: tool: ...]

so ``vrc_eco:frozen`` stays in ``signoff/pending`` as a 'tool:' row,
with ``eco/vrc_reassemble.sh`` standing in.

The mutants check drew the same top survivors, 111 and 112 (the beam
registers' slot enable stuck at 1), and passed with 18 of 20 in control
logic.

4 Own checks
============

- ``make flat-timing``: FLAT PASS, the same table as R18 (setup +21.1
  ps at SS, hold +3.3 ps at FF, boundary 153.2 / 27.1 ps, worst budget
  +9.9 ps, skew 27.4 ps at SS).
- ``make targets-vrc_pipe`` and ``make targets-vrc``: all passed, with
  R18's and R6's figures (facing registers 40.4 ps at SS against 45.5;
  partition input slew 288.5 ps against 320; stacked IR 1.66 / 1.67%).
- ``make scan-shift``: 4 of 4 partition chains, 36 of 36 top chains
  (after the fix of section 1).
- ``make fourstate``: 2 of 2 (RTL and gates).
- ``make views``: both levels' hand-off views written again.

5 Partition views, one corner a session
=======================================

Each partition and top timing view is written by
``flow/lib/abstract.tcl`` in an OpenROAD session that loads one
corner's libraries and the SDC without ``set_driving_cell``. The
views' own summaries (R19, from ``build/vrc_pipe/6_final.odb``) give
distinct clock-to-output ranges, so the fast view does not carry the
slow corner's delays:

=======  ===================  ==============
View     Clock to output, ps  Source
=======  ===================  ==============
fast     185.9 to 238.8       6_final (FF)
typical  232.2 to 301.4       6_final (TT)
slow     313.4 to 414.9       6_final (SS)
=======  ===================  ==============

6 Open
======

Unchanged from R18: the frozen tool row, the facing registers' 5.1 ps
to their target, and the weaknesses listed in the README.
