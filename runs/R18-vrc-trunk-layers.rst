.. ------------------------------------------------------------------
.. R18-vrc-trunk-layers.rst  Trunk layers and a third repeater pass
.. ------------------------------------------------------------------

=====================================================
R18 Trunk Layers and a Third Repeater Pass
=====================================================

1 Runs
======

R18 takes up the one open target of R17: top registers facing the
partitions arrived up to 60.5 ps after the top's mean at SS, against
45.5 (``vrc_port_clock``). It changes only the top's stages after the
driver sizing, so R17's build folder served, and ``make final-vrc``
started at ``5_5_repeat`` each time. Two changes, in two commits:

- ``flow/vrc/routed_repeat.tcl`` (commit 5eed61e): the repeater stage
  gives the global router M6 and M7 as the clock range, in place of M4
  to M7. The router gives that range to clock nets without a register
  clock pin, the trunks, and the only trunks that the stage routes again
  are the parents of the leaf buffers that it moves.
- ``flow/vrc/vrc.mk``: a third pass of the same stage, ``5_7_repeat``
  (``make repeat3-vrc``), on the second pass's extraction, which the
  finishing stage now reads.

Paths through the partitions' SRAMs rest on their typical-only views,
derated 10%, so the slack figures below are estimates on those paths.

2 Cause of the late registers
=============================

Read on R17's databases with the stage's own views and extraction
(``5_4_size`` before the moves, ``6_final`` after them), at SS:

- ``clknet_4_14__leaf_clock_north_net`` ran on M6 and M7 (173 and 40 um)
  as the routed ECO of R12 left it, and on M4 and M5 (172 and 41 um)
  after the repeater stage routed it again to the moved
  ``clkbuf_leaf_98``. Its wire was no longer, since the buffer moved
  towards the net's driver, but M4 and M5 have 1.5 to 1.7 times the
  resistance of M6 and M7 per micron.
- The slew at its far inputs rose from 117 to 152 ps
  (``eco_clock_split_7/A``) and from 99 to 141 ps
  (``clkbuf_leaf_111/A``), and the arrival there from 421 to 434 ps and
  from 413 to 430 ps. Behind the slower edges the leaf buffers were
  slower too: ``tile_init_clip[44]`` was clocked at 504.3 ps against
  477.4 ps before.

3 Builds
========

1. First build, the trunk layers alone (44 minutes for the three
   stages): the trunk went back to the upper layers, its far inputs read 110
   and 98 ps of slew, ``tile_init_clip[44]`` is clocked at 481.7 ps, and
   ``scripts/target_clock.tcl`` passed at every corner (40.5 ps at SS,
   30.2 at FF, 33.8 at TT). Setup at SS rose to +23.3 ps and hold at FF
   to +6.4 ps. Sign-off's timing checks (``--only
   slack,electrical,clocks,parasitics,corners,equiv``) passed but for one
   slew pin, ``repeat_buffer_9917/A`` at 0.345 ns at SS (0.330 at FF):
   the net ``beam_sample[36]``, 162 um on M2 and M3 from its INVx8 to
   the one repeater that the first pass gave it, read 278 ps on the first
   pass's extraction, under the second pass's selection of 290 ps, and
   its coupling rose from 22.3 to 27.9 fF under the second pass's new
   wires. Three more nets rose so, by 19 to 25%, to 310 to 317 ps.
2. Second build, the second pass selecting from 250 ps: 108 nets, 131
   repeaters, 26 drivers resized, 258 nets routed again, no router
   violation; the stage's own estimate of the changed nets read +23.2 ps
   of setup, but the finishing stage's extracted timing read -20.9 ps
   at SS (``pix_out_ready`` to ``u_pixel_gather.beat_sent``) and one
   slew pin (``wire7781/A``, 333.5 ps); sign-off was not run on it. Two
   repeater spans of the failing path, planned on the old wire's
   layers, were routed again on M3 alone over 118 um each, and their
   stages took 65 and 119 ps. This build was not kept.

The third pass keeps the second pass's selection of 290 ps, so that the
first two passes are those of the first build, and takes what the
second pass's wires pushed over.

4 R18
=====

``make final-vrc`` with both changes ran ``5_5_repeat``,
``5_6_repeat``, ``5_7_repeat`` and ``6_final`` in 58 minutes. The first
two passes repeated the first build's figures: the stage summaries are
equal, and the DEF written from the first pass's database is the same
byte for byte in both builds (the database files themselves differ in
their bytes, at the same size).

First pass (``5_5_repeat``, on ``5_4_size``'s extraction): 472 signal
nets, 1,367 repeaters, 9 drivers resized and 22 tie cells, and the same
four clock leaf buffers moved as in R17; 1,408 cells added or resized,
8 swaps of threshold voltage in place, 1,889 nets routed again, no
router violation.

Second pass (``5_6_repeat``, on ``5_5_repeat``'s extraction): 29 signal
nets over 290 ps, 48 repeaters, 5 drivers resized, 88 nets routed again;
``clknet_leaf_83`` and ``clknet_leaf_111`` over 58 ps at SS (61.2 and
61.3 ps), listed only.

Third pass (``5_7_repeat``, on ``5_6_repeat``'s extraction): the five
nets that the second pass's wires had pushed over 290 ps::

    repeat: net net5106                1 loads, wire  170.1 um to the furthest, 1 repeaters
    repeat: net net5038                1 loads, wire  156.4 um to the furthest, 1 repeaters
    repeat: net beam_row\[32\]         1 loads, wire  175.8 um to the furthest, 2 repeaters
    repeat: net beam_sample\[36\]      1 loads, wire  162.6 um to the furthest, 2 repeaters
    repeat: net tile_start\[7\]        1 loads, wire  154.0 um to the furthest, 1 repeaters
    repeat: 9 cells added or resized, 0 given another threshold voltage in place, 14 nets routed again

The stages' own reports (flow parasitics for the changed nets, the
source stage's extraction for the rest)::

    stage                 setup WNS   setup TNS   hold WNS
    5_5_repeat before        -7.1 ps    -63.1 ps     2.2 ps
    5_5_repeat changed        4.6 ps      0.0 ps     5.4 ps
    5_6_repeat before        23.2 ps      0.0 ps   -11.2 ps
    5_6_repeat changed       23.2 ps      0.0 ps     6.4 ps
    5_7_repeat before        23.3 ps      0.0 ps     6.4 ps
    5_7_repeat changed       23.3 ps      0.0 ps     6.4 ps
    6_final (extracted)      23.4 ps      0.0 ps     6.4 ps

The hold miss at the second pass's input comes from the first pass's
hold repair on placement estimates of the moved leaves' wires, as in
R17; the second pass repaired it on the routed clock. The top has
22,664 cells as finished, 31 of them SLVT (0.1%).

On the finished top, read with the stage's views and extraction at SS,
the worst input slew of any signal net is 289.6 ps (``net7687``); 27
nets lie over 270 ps and none over 290. ``clknet_4_14`` runs on M6 and
M7 again (168 and 41 um), and its far inputs see 110 ps
(``eco_clock_split_7/A``) and 98 ps (``clkbuf_leaf_111/A``);
``tile_init_clip[44]`` is clocked at 481.7 ps.

.. image:: R18-vrc-final.png

5 Sign-off
==========

``signoff run signoff/vrc.toml --only
slack,electrical,clocks,parasitics,corners,equiv -j 8 --out
build/signoff/vrc-timing`` passed every item, and the pending row
``vrc_port_clock`` was removed, since ``scripts/target_clock.tcl``
passed too (section 6). The whole run, ``signoff run signoff/vrc.toml
-j 11 --record`` (18 minutes), then ended::

    PASS  ir           2 of 2 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1068 s
            note: the deck ran on 245 of the die's 1222 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =================  ====================
Figure                     R17                R18
=========================  =================  ====================
Setup at SS                +20.1 ps           +23.4 ps
Hold at FF                 +5.2 ps            +6.4 ps
Hold at SS                 +29.4 ps           +29.1 ps
Slew pins over, SS         0                  0
Worst slew at SS           0.303 ns           0.290 ns
Clock slew at TT           54.1 ps            54.0 ps
Port skew at SS            22.8 ps            22.0 ps
IR drop, VDD / VSS         1.23 / 1.25%       1.23 / 1.25%
Cells placed at the top    22,662             22,664
Power on the workload      320.6 mW           320.5 mW
=========================  =================  ====================

The worst setup path is ``u_beam_sequencer.frame_state[2]`` to
``beam_flush[3]``, the worst hold path at FF ``window_pair[58]`` to
``window_pair[42]``'s scan input in ``u_voxel_input``, and the worst
slew pin ``repeat_buffer_10936/A``. Coverage, mutants (with the two
survivors of the README), bench, gate simulation, lvs, routing (no open
or short among 23,413 signal nets) and the rest passed as in R17.

6 Own checks
============

- ``make flat-timing`` (two threads): FLAT PASS in every mode and
  corner::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          21.1      29.1     153.2      70.1       9.9      27.4   125  FLAT PASS
    func   fast         151.0       3.3     374.6      27.1      14.9       9.0   112  FLAT PASS
    func   typical      113.6      16.8     292.3      42.6      23.0      11.2   100  FLAT PASS
    shift  slow        3226.2      29.1    4332.9      70.1      31.0      27.4    67  FLAT PASS
    shift  fast        3337.2       6.4    4552.1      27.1      15.0       9.0    67  FLAT PASS

  The top's registers and the copies' registers they feed arrive within
  27.4 ps of each other at SS (-27.4 to +4.6) and 9.0 ps at FF (-1.5 to
  +9.0); the worst budget is +9.9 ps inside ``u_pipe2`` behind
  ``pix_ready`` at SS; the ring wrap and turn keep at least 369.2 ps of
  setup and 219.2 ps of hold at SS, and 122.3 ps of hold at FF. Flat
  hold at FF is +3.3 ps, inside the partition as in R17.
- ``make scan-shift``: 4 of 4 partition chains and 36 of 36 top chains
  shift through the routed netlists.
- ``make targets-vrc``: all passed::

    slvt_share             <= 35.0 %  0.1 % (31 SLVT of 22664 cells)
    channels_in_rows       <= 12.0 um 11.934 um at u_pipe6-u_pipe5
    channels_between_rows  <= 12.0 um 10.530 um at u_pipe4-u_pipe3
    port_clock_slow        +/- 45.5 ps  facing registers -20.8 to +40.4, partition means -14.7 to +11.0
    port_clock_fast        +/- 45.5 ps  facing registers -17.7 to +30.2, partition means +4.5 to +10.2
    port_clock_typical     +/- 45.5 ps  facing registers -17.2 to +33.7, partition means -3.0 to +9.1
    ir_VDD                 <= 3.0 %   partition 0.43 %, top 1.23 % at u_pipe1: 1.66 %
    ir_VSS                 <= 3.0 %   partition 0.42 %, top 1.25 % at u_pipe7: 1.67 %
    partition_input_slew   320 ps     288.5 ps at u_pipe5/beam_fx[1], 0 of 1944 pins over

7 Early termination top
=======================

``make eco-vrc`` reassembled R18's top with the changed partition (the
script found the database, DEF, SPEF and netlist equal to the frozen
top's), and ``signoff run signoff/vrc_eco.toml -j 11 --record`` (18
minutes) ended::

    OPEN  frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1049 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vrc_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The frozen check was tried again on this run and stops as before; it
stays the 'tool:' row of ``signoff/pending``, with the script's byte
comparison standing in. Setup is +23.4 ps at SS and hold +6.4 ps at FF,
as on the frozen top; power on the workload is 320.8 mW. As in R17, the
command wrote the run's figures to ``runs/signoff.csv`` though the
verdict is open, and they are kept, since the one open item is the tool
row.

8 Next
======

- ``clknet_4_14__leaf_clock_north_net`` still spans 152 um from its
  driver at the west end, with 110 ps of slew at its far inputs at SS,
  and the facing registers keep 5.1 ps to the 45.5 ps target; a trunk
  buffer nearer the middle of its loads, built in the clock tree stage,
  would shorten it.
- The repeater stage plans its spacing on the layers of the wire that
  it reads; planning on the layers that the router gives short nets (M2
  and M3) would let one pass do the work of three.
