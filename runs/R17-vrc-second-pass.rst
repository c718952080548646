.. ------------------------------------------------------------------
.. R17-vrc-second-pass.rst  Second repeater pass and clock leaf moves
.. ------------------------------------------------------------------

=====================================================
R17 Second Repeater Pass and Clock Leaf Moves
=====================================================

1 Runs
======

R17 changes only the top's stages after the driver sizing, so the build
folder of R16 served: ``make final-vrc`` found every stage up to
``5_4_size`` unchanged by its inputs' checksums and started at
``5_5_repeat``. The changes, all in ``flow/vrc/routed_repeat.tcl`` and
``flow/vrc/vrc.mk``:

- a second pass of the repeater stage, ``5_6_repeat`` (``make
  repeat2-vrc``), on the first pass's own extraction, which the
  finishing stage now reads;
- a listed clock leaf's buffer moves to the middle of its sinks'
  bounding box in the first pass, when it lies more than 10 um from it;
- a cell that the stage's repair only gives another threshold voltage
  keeps its place and its wires;
- a detailed route that stops with ``DRT-1231`` (a pin without access
  point) or leaves violations has the wires of the nets named destroyed
  and runs again, at most twice.

Each of the last three came from a trial that failed (section 2). All
trials and R17 started from R16's ``5_4_size``; none of the trials'
databases fed R17.

Paths through the partitions' SRAMs rest on their typical-only views,
derated 10%, so the slack figures below are estimates on those paths.

2 Trials
========

The dry run of the stage on R16's ``5_5_repeat`` (its own extraction,
``ECO_DRY_RUN=1``) selected 34 signal nets over 290 ps at SS, 33 of
them to get 46 repeaters by its plan, and five clock leaves, among them
``net9441`` (257.2 um of wire to its one load) and the inputs of the
first pass's repeaters. The leaves over 60 ps at TT on R16's final
extraction were two, ``clknet_leaf_188`` and ``clknet_leaf_98`` of the
north strip, whose BUFx16f stood at one end of a 90 to 100 um row of
six sinks, with 14 ps at their outputs and up to 86.4 ps at the far
sink.

1. First pass with a second leaf buffer (BUFx8) among each listed
   leaf's far sinks: the detailed route stopped in one of its later iterations
   with ``DRT-1231`` on ``u_voxel_input.capture_data[111]/SE``
   (``net1477``, the scan enable), a port register at the die's north
   edge.
2. With the route run again after destroying ``net1477``: the second
   route ended with three shorts to VDD on M3, on ``net9499`` and
   ``repeat_net_10428``, and a third route, with those wires destroyed,
   left the same three. They lie at the via stacks from the M2 rails to
   the M7 straps at x = 191 and 245 um. ``net9499`` ends at
   ``hold8073/A`` under the strap at x = 245 um; the stage's setup
   repair had only swapped that cell from LVT to SLVT, which had its
   nets routed again. The platform's LVT and SLVT views of a cell differ
   only in their implant layers, so such swaps now keep their place and
   wires.
3. First pass then routed clean (1,413 cells added or resized, 44 swaps
   in place, 1,899 nets routed again), and the second pass too (50
   repeaters, 9 drivers resized, one more leaf split, 109 nets). But
   the finishing stage read each split leaf as a trunk, a clock net
   with flops and a buffer on it, and gave each of the 15 near flops a
   BUFx4 leaf buffer of its own after the last repair. Sign-off's
   timing checks on that top (``--only
   slack,electrical,clocks,parasitics,corners,equiv``) gave one slew
   pin (``repeat_buffer_9917/A``, 0.355 ns at SS), the clock slew
   passed, but hold failed at FF by 5.6 ps on two endpoints, and the
   port skew at SS reached 53.9 ps against 45.5
   (``beam_fy[27]``, clocked 34 ps later than in R16 behind the far
   group's buffer).
4. A trial with both groups behind a buffer of their own was stopped
   after four minutes, before routing: it would have kept the far port
   registers a buffer later, and the near ones too.

R17 moves the leaf buffer instead, and adds no clock stage.

3 R17
=====

``make final-vrc`` ran ``5_5_repeat``, ``5_6_repeat`` and ``6_final``
in 44 minutes (first pass 22, second 18, finishing 4).

First pass (``5_5_repeat``, on ``5_4_size``'s extraction): the same 472
signal nets, 1,367 repeaters, 9 drivers resized and 22 tie cells as in
R16; four clock leaves listed over 58 ps at SS, and each leaf buffer
moved to the middle of its six sinks::

    clknet_leaf_98_clock_north_net   moved 41.8 um, sinks over 89.9 x 4.3 um
    clknet_leaf_96_clock_north_net   moved 21.0 um, sinks over 99.4 x 3.8 um
    clknet_leaf_188_clock_north_net  moved 40.1 um, sinks over 100.4 x 2.2 um
    clknet_leaf_55_clock_south_net   moved 28.4 um, sinks over 96.4 x 4.9 um

1,408 cells added or resized, 8 swaps of threshold voltage kept in
place, 1,889 nets routed again, no router violation, no route run again.

Second pass (``5_6_repeat``, on ``5_5_repeat``'s extraction): 29 signal
nets over 290 ps at SS, all 29 given repeaters (47 repeaters, 4 drivers
resized); two clock leaves over 58 ps at SS (``clknet_leaf_83``,
``clknet_leaf_111``), listed only; 61 cells, 98 nets routed again, no
router violation. Its input held hold at FF at -12.2 ps
(``u_pixel_gather.gen_buffer[1].capture_valid`` to ``beam_valid[6]``,
a scan path whose launching flop sits on the moved
``clknet_leaf_188``): the first pass repaired hold on estimates of the
moved leaves' wires, which the router then made longer. The second
pass, with every clock net routed and extracted, repaired it.

The stages' own reports (flow parasitics for the changed nets, the
source stage's extraction for the rest)::

    stage                 setup WNS   setup TNS   hold WNS
    5_5_repeat before        -7.1 ps    -63.1 ps     2.2 ps
    5_5_repeat changed        4.6 ps      0.0 ps     5.4 ps
    5_6_repeat before        13.0 ps      0.0 ps   -12.2 ps
    5_6_repeat changed       13.0 ps      0.0 ps     5.0 ps
    6_final (extracted)      12.8 ps      0.0 ps     5.2 ps

The finishing stage found no flop on a trunk net, so it changed no
clock net. The top has 22,662 cells as finished, 31 of them SLVT
(0.1%).

.. image:: R17-vrc-final.png

4 Sign-off
==========

``signoff run signoff/vrc.toml --only
slack,electrical,clocks,parasitics,corners,equiv -j 8 --out
build/signoff/vrc-timing`` on the finished top passed every item but
the two pending rows, which no longer had anything under them; they were
removed. The whole run, ``signoff run signoff/vrc.toml -j 11
--record`` (20 minutes), then ended::

    PASS  drc          3 of 3 items passed, 1223 s
            note: the deck ran on 245 of the die's 1222 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =================  ====================
Figure                     R16                R17
=========================  =================  ====================
Setup at SS                +21.7 ps           +20.1 ps
Hold at FF                 +4.2 ps            +5.2 ps
Hold at SS                 +29.7 ps           +29.4 ps
Slew pins over, SS         9                  0
Worst slew at SS           0.456 ns           0.303 ns
Clock slew at TT           86.4 ps, 7 pins    54.1 ps, none over
Port skew at SS            20.7 ps            22.8 ps
IR drop, VDD / VSS         1.23 / 1.25%       1.23 / 1.25%
Cells placed at the top    22,605             22,662
Power on the workload      320.5 mW           320.6 mW
=========================  =================  ====================

Coverage (lines 99.8%, branches 99.0%), mutants (30 of 30, control 18
of 20 with the two survivors of the README), bench, gate simulation,
lvs, routing (no open, short or rule violation among 23,411 signal
nets) and the rest passed as in R16.

5 Own checks
============

- ``make flat-timing`` (two threads): FLAT PASS in every mode and
  corner::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          20.1      29.4     152.6      62.1       7.3      29.2   108  FLAT PASS
    func   fast         149.4       3.3     373.3      18.8      14.9      17.7   124  FLAT PASS
    func   typical      114.0      16.9     289.4      35.1      23.0      15.9   142  FLAT PASS
    shift  slow        3225.4      29.4    4331.4      62.1      30.9      29.2    81  FLAT PASS
    shift  fast        3336.6       5.2    4549.8      18.8      15.0      17.7    88  FLAT PASS

  The top's registers and the copies' registers they feed arrive within
  29.2 ps of each other at SS (-29.2 to +13.5) and 17.7 ps at FF; the
  ring wrap and turn keep at least 312.2 ps of setup and 217.4 ps of
  hold at SS, and 121.1 ps of hold at FF.
- ``make scan-shift``: 4 of 4 partition chains and 36 of 36 top chains
  shift through the routed netlists.
- ``make targets-vrc``: SLVT share 0.1% (31 of 22,662 cells), channels
  11.934 um within rows and 10.530 um between them, IR drop stacked with
  the partition's 1.66% on VDD and 1.67% on VSS, partition input slew
  0 of 1,944 pins over 320 ps (worst 316.1 ps, ``u_pipe4/beam_row[4]``),
  all passed; the clock target failed::

    port_clock_slow     +/- 45.5 ps   top mean 412.0 ps, facing registers -21.7 to +60.5, partition means -16.6 to +15.9: 60.5 ps off (top registers)  FAIL
    port_clock_fast     +/- 45.5 ps   top mean 257.4 ps, facing registers -17.7 to +47.6, partition means +3.4 to +14.9: 47.6 ps off (top registers)   FAIL
    port_clock_typical  +/- 45.5 ps   top mean 314.2 ps, facing registers -17.2 to +52.2, partition means -4.7 to +14.3: 52.2 ps off (top registers)   FAIL

  On R16 the same target read 39.0 ps at SS. The latest registers at SS
  are ``u_depth_converter.gen_queue[2].queue_entry[21]`` and ``[2]``
  (+60.8 ps, not facing a partition), ``tile_init_clip[44]`` and
  ``[42]`` (+60.5 and +60.3 ps) and then ``beam_*`` registers of the
  north strip at +49 to +54 ps, from sign-off's own clock arrivals.
  Looked up in the final database, the first three hang on
  ``clknet_leaf_111`` and the ``beam_*`` registers on the routed ECO's
  ``eco_clock_split_7`` and ``eco_clock_split_2``, and all three are
  leaves of ``clknet_4_14__leaf_clock_north_net``: the parent net of
  ``clknet_leaf_98``, whose buffer the first pass moved 41.8 um. That
  net, already 152 um wide with 100 ps of slew at its far buffer input
  in R16, was routed again to the moved buffer, and every leaf on it now
  clocks later. The miss stands in ``signoff/pending`` as
  ``vrc_port_clock``.
- ``make views`` wrote the top's LEF and its three Liberty views from
  R17, each in a session of its own, and collected both levels' views
  in ``build/handoff/``.

6 Early termination top
=======================

``make eco-vrc`` reassembled R17's top with the changed partition (15
seconds; the script found the database, DEF, SPEF and netlist equal to
the frozen top's), and ``signoff run signoff/vrc_eco.toml -j 11
--record`` (19 minutes) ended::

    PASS  drc          3 of 3 items passed, 1128 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vrc_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Its only open item is the frozen check, which stops again with
``frozen.start is the final layout itself`` (the 'tool:' row of
``signoff/pending``, tried again on this run). Setup is +20.1 ps at SS
and hold +5.2 ps at FF, as on the frozen top; power on the workload is
320.8 mW. The pending rows ``vrc_eco:electrical``, ``vrc_eco:clocks``
and ``vrc_eco:record`` were removed before the run. The command wrote
the run's figures to ``runs/signoff.csv`` though the verdict is open;
they are kept, since the one open item is the tool row.

7 Next
======

- Bring the facing registers back within 45.5 ps: leave
  ``clknet_leaf_98``'s buffer in place (its parent net is the long
  ``clknet_4_14__leaf_clock_north_net``) and mend that leaf another way,
  or move a leaf's buffer only where its parent net's wire does not grow.
