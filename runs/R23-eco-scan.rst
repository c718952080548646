.. ------------------------------------------------------------------
.. R23-eco-scan.rst       Threshold flops on a scan chain
.. ------------------------------------------------------------------

==============================================
R23 Early Termination Threshold Flops in Scan
==============================================

1 Cause
=======

Up to R22 the early termination change added its thirteen threshold
registers as plain DFFHQNx1 flops outside the scan chains, so the
changed partition was no longer full scan. The threshold and the
comparison behind it could be tested only in functional mode, and no
scan shift check ran on the changed partition or on the reassembled top.

2 Fix
=====

``eco/vrc_pipe_eco.tcl`` now makes the threshold registers SDFHx1, the
scan twins of the mapped flops, and puts them into the frozen chain
whose neighbouring flops lie nearest them. The frozen chain file is an
input of the stage, and the changed partition's chain file is written
beside its database. ``make scan-shift-eco`` runs the project's scan
shift check on the changed partition alone and on the frozen top with
the changed partition in place, and ``make signoff`` runs it after the
ECO's flat timing. From the script's log::

    threshold flops in chain 2 after flop 469, enable net net122

3 Hold of the new paths
=======================

The first build with the scan flops (scratch log, not kept) passed the
script's own check with +0.1 ps of hold at FF, but the finishing stage
read -1.7 ps on the same paths::

    Startpoint: cfg_term_threshold[7] (input port clocked by clk)
    Endpoint: u_compositor.term_threshold[7]$_DFF_P_
      10.4  124.1 v hold4155/Y (BUFx2_ASAP7_75t_L)
      14.2  138.3 v termination_input7/Y (BUFx2_ASAP7_75t_L)
      10.8  149.1 v u_compositor.term_threshold[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       4.5  150.8   library hold time
      -1.7   slack (VIOLATED)

A new OpenROAD session on ``5_route.odb`` and ``5_route.spef`` gave
the same -1.7 ps, with or without the frozen SPEF read first and with
or without placement estimates read before the SPEF, so the difference
lies in the state of the script's own session after repair, rerouting
and extraction. Its cause was not found.

The hold repair of the change now takes a margin of 6 ps and works only
on the new nets, the threshold ports' nets and the chain net that the
first new flop joins, with every other frozen net held by dont_touch as
the frozen cells already were. A second build, which held that chain
net too, could not repair the first new flop's scan input (-0.8 ps after
two rounds) and stopped on its own check. ``make eco-vrc_pipe`` also
reads the finishing stage's summary through ``eco/slack_gate.awk``, which
failed on the first build's summary as it should::

    the finished partition misses hold_wns_fast_ps by -1.7 ps

4 Results
=========

The third build (commit d7830e1, 4 threads, 25 min for the ECO script)
took one repair round and passed the finishing stage's gate. The table
sets it against R22's build of the change.

=============================  =============  =============
Figure                         R22            R23
=============================  =============  =============
Setup at SS, sign-off          +19.9 ps       +21.1 ps
Hold at FF, sign-off           +2.8 ps        +4.1 ps
Worst new path, hold at FF     +2.8 ps        +8.0 ps
Cells added                    90             88
Hold buffers                   27             25
Nets routed again (sign-off)   182            168
Partition chain 2              873 flops      886 flops
IR drop, partition             0.43%          0.43%
=============================  =============  =============

The worst setup and hold paths of the changed partition are now frozen
paths (``u_shader`` at SS, the class table's write data at FF), as in
the frozen partition. Paths through the SRAMs rest on their typical-only
views, so those slacks are estimates.

Sign-off and the own checks of the change::

    SIGNOFF PASS vrc_pipe_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    PASS vrc_pipe 4 chains, 1900 cycles (build 35 s, run 0 s)
    PASS vrc 36 chains, 2356 cycles (build 120 s, run 3 s)

``make eco-vrc`` reassembled the top from the frozen DEF with the
changed partition's abstract, and ``signoff run signoff/vrc_eco.toml -j 11
--record`` passed in 22 min with the frozen top's figures (setup
+23.4 ps, hold +6.4 ps, 320.81 mW against 320.807 mW in R22, frozen 8
of 8, drc in 1,249 s)::

    SIGNOFF PASS vrc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make flat-timing-eco`` passed in every mode and corner. Its worst
budget inside a copy is +8.9 ps behind ``pix_ready`` in ``u_pipe2`` at
SS, and behind ``cfg_term_threshold`` at FF it is now +11.8 ps, against
+7.0 ps in R21::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          21.1      28.0     153.9      70.1       8.9      26.7   132  FLAT PASS
    func   fast         149.6       3.7     375.9      27.1      11.8       9.2   133  FLAT PASS

The top's chains 2, 6 and so on to 30 shift 886 flops each with even
parity. With the frozen chain file in place of the changed one, the
scan shift check failed on the changed partition's chain 2::

    FAIL chain  2   873 flops, parity 1, 954 of 1002 bits wrong from cycle 876, seen parity 0 and length 886

5 Whole sign-off
================

``make signoff`` then ran at commit 134ed73 on R22's build folder with
this ECO build in it. No stage was built again, since no input of the
frozen design had changed, and every step passed::

    SIGNOFF PASS vrc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vrc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrc_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of each passed against ``runs/signoff.csv``, and the
targets, both flat timing runs, both scan shift runs, the four-state
check and the slot hold check gave R22's figures for the frozen design.
The hand-off package holds 51 files, whose checksums are committed as
``runs/R23-handoff.sha256``. Against R22's, the frozen design's views
are byte for byte the same, and only the early termination files, the
change list, the ECO flat timing report and three documents differ.

The frozen design was not rebuilt from an empty build folder at this
commit.
