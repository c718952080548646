.. ------------------------------------------------------------------
.. R29-repeater-route.rst  Route of the top's first repeater pass
.. ------------------------------------------------------------------

==============================================
R29 Route of the Top's First Repeater Pass
==============================================

R28 laid the top out again on the RTL of commit 1978b3a, and its first
repeater pass (``5_5_repeat``) stopped with 174 route violations that a
route of the same nets again left in place. R29 finds why the route
stalled, changes the stage's route in four commits, after which the
first pass routes clean, and mends a stop of the second pass in a
fifth. The build folder
of R28 served: the stages up to driver sizing (``5_4_size``) did not
run again, and ``make final-vrc`` started at ``5_5_repeat`` each time.
The stage reads ``5_4_size``'s extraction at SS, where setup stood at
-59.8 ps; after its repeaters and repair, on estimates for the changed
nets, it reads +4.4 ps, as R18's pass read +4.6 ps.

1 Why the route stalled
=======================

Read on R28's failed database (``5_5_repeat_failed.odb``) and its
violation report:

- The report's count reached 174 in the route's fourth iteration and
  did not change in the 60 after it; a route of the 172 signal nets in
  the violations again, on the same guides, ended with the same 174 at
  the same places. Of them, 95 involve a net of a new repeater, and 157
  lie in the north strip (y = 230 to 260 um), 20 in the row channel.
- 45 are M2 shorts of 0.04 by 0.02 um between two nets' pin access,
  most between a new repeater and the cell that abuts it.
- 32 are against VDD or VSS. The top's M7 straps stand 2.7 um apart
  over the strips, each 0.544 um wide, and pdngen stacks vias from every
  M2 rail of the strap's net up to it, so M3 and M5 carry a pad at
  every second rail across the strap's width: no vertical wire on those
  layers passes under a strap. The global router's guide of
  ``repeat_net_10916`` runs on M3 up the gcell column at x = 312.36 to
  312.93 um, under the VSS strap at 312.388 to 312.932 um, to the
  partition pin ``u_pipe2/cfg_shade[16]`` on M5 right below it, and the
  route kept six shorts to VSS along that column.
- Two ways to give such nets other guides did not: in a session that
  has not routed globally, ``global_route -start_incremental`` and
  ``-end_incremental`` rerouted no net whose pin was disconnected and
  connected again (``rerouting 0 nets``), and a full ``global_route`` on
  the routed database routes only the nets without wires, with the
  others' wires unseen; region adjustments of M3 and M5 over the
  straps left ``repeat_net_10916``'s guide in the strap's column.

2 Trials in a scratch folder
============================

Both trials started from R28's failed database, destroyed the wires of
the violations' nets and of every signal net on a cell near a
violation, gave those nets new guides by odb, and ran ``detailed_route``
side by side (not committed):

=====================================  ======================  ===============================
Guides                                 Nets                    Route
=====================================  ======================  ===============================
One box over the net's pins and 3 um   2,997 (1,663 cells      79,046, 4,215, 2,334, 1,586,
around, on every layer M1 to M7        within 1 um)            1,469, 1,414, 1,355; stopped
Each global guide widened by two       1,466 (664 cells        23,079, 601, 247, 38, 5, 2, 1,
gcells on every side, on every layer   within 0.5 um)          0 after 2,116 s on 6 threads
=====================================  ======================  ===============================

3 First change: widened guides on a retry
=========================================

Commit 97527f4 gave the stage's retry the second trial's guides. The
stage's own run (8 threads) repeated R28's first two routes exactly:
the first stopped with DRT-1231 on ``u_pixel_gather.beat_sent``'s SE
pin, the second stalled at 174. The retry took the same 664 cells and
1,466 nets, but its route went from 23,004 through 784, 411 and 209
to 187 and stalled between 181 and 188 to its 64th iteration; the run
was stopped there. The trial's clean end was thus not a property of
the guides alone.

4 Second change: padding and widened guides from the first route
================================================================

Commit 1d5b286 changes three things in the stage:

- Every new or resized cell keeps a free site on each side in
  legalisation, so that its pin access no longer meets its neighbour's
  (the 45 M2 shorts and the DRT-1231 stop). The north strip's rows are
  28% full at ``5_4_size``; the cells moved 0.5 um on average.
- Every signal net that the stage routes again gets widened guides
  before the first route; clock nets keep theirs, so that trunks stay
  on M6 and M7 (R18).
- The route runs again on the nets in and beside the violations, with
  their guides widened once more, up to five routes in all, and only
  while each route leaves fewer violations than the one before.

Its first route: 35,796 violations after the first iteration, then
5,128, 217, 74, 33 and 21, which held from the 7th iteration to the
27th, then 5, then 4 from the 50th to the 64th. The route no longer
stopped with DRT-1231. Three of the four were M6 shorts with a
partition's outline, the fourth the same wire against VDD::

    Short  inst:u_pipe1 net:beam_row[45]     (125.941, 202.368) - (126.251, 202.400) on M6
    Short  inst:u_pipe1 net:beam_row[44]     (125.941, 232.320) - (127.659, 232.352) on M6
    Short  inst:u_pipe2 net:beam_sample[49]  (335.157, 229.952) - (338.091, 229.984) on M6
    Short  net:beam_sample[49] net:VDD       (335.157, 229.952) - (337.122, 229.984) on M6

The partitions' views block M1 to M6 over their outlines, and the
widened guides of those nets, planned on M7 over the partitions, had
opened M6 there. The second route, on the three nets with their guides
widened again, went from 2,557 through 32, 109 and 43 to 6 and held
there; since it could not end with fewer than 4, the run was stopped
in its 15th iteration.

5 Third change: guides kept off the partitions
==============================================

Commit 71f74ff: a widened guide on a layer that the partitions'
views block is cut to its parts outside every partition outline, and
each net keeps its own global guides besides the widened ones, since
those reach the partition pins, which lie just inside the outlines.
Tried on R28's failed database, ``repeat_net_10916`` went from 16
guides to 198, none of them on a blocked layer inside an outline.
``make final-vrc`` started again from ``5_5_repeat`` with it at 02:09.
Its first route went from 22,019 through 307 to 82 violations, better
than the second change's 35,796, 5,128 and 217, but in its third guide
tile iteration, at 46 violations, the detailed router stopped with a
library error, which the stage reports as a stopped route::

    Error: routed_repeat.tcl, 1032 detailed route stopped: vector<bool>::_M_fill_insert

The pieces of the cut guides ended at the partition outlines, which lie
off the gcell grid, while every guide of the global router and every
widened guide before lies on it. That this caused the stop is likely
but not shown.

6 Fourth change: pieces on the gcell grid
=========================================

Commit c4bc1eb shrinks each piece to whole gcells and leaves out a piece
of less than one. On R28's failed database the widened guides of four
nets of the north strip (``repeat_net_10916``, ``net4902``,
``net5042``, ``_02511_``) have no edge off the grid but at the die's
edge. ``make final-vrc`` started again with it at 03:03, and the first
pass ended clean in 34 minutes: its first route went from 29,968
violations through 600, 178 and 4 to 0, so it needed no second route::

    signal_nets 491, nets_repeated 488, repeaters 1397, drivers_resized 12,
    ties_added 22, clock_leaves_moved 1, cells_changed 1432,
    nets_routed_again 1921, routes 1, drc_violations 0

The stage's own reading of its changes, on placement estimates for the
changed nets, was setup +4.4 ps and hold +5.3 ps. On the pass's own
extraction, which the second pass reads, the top stands at setup
+0.2 ps at SS and hold -9.7 ps at FF before that pass's hold repair
(R18: +23.2 and -11.2 ps). These flow figures are not sign-off's.

7 Second pass: EST-0104
=======================

``make final-vrc`` went on to the second pass (``5_6_repeat``), which
selected 23 signal nets and one clock leaf and stopped at its first
repeater::

    [ERROR EST-0104] inconsistent parasitics state
    Error: routed_repeat.tcl, 582 EST-0104

A driver that the pass makes strong leaves the parasitics estimator in
an invalid state, which ``insert_buffer`` refuses. R18's passes ran on
the same script without this stop; they were run with an earlier
OpenROAD, which was not checked. Commit 75e2869 estimates the
placement parasitics again after each resize; the insertion reads no
timing, and the stage estimates and reads the extraction again after
it. Since the script changed, ``make`` would run the first pass again,
so the second pass was run once by its own command line, outside make:
it inserted 33 repeaters on 21 nets, resized 6 drivers, changed 41
cells and read setup +13.0 ps and hold +5.2 ps on estimates for the
changed nets, then routed its 63 nets clean in one route (1,647,
12, 9, 0 violations) and wrote ``5_6_repeat.odb`` at 04:21. Its
extraction and the third pass were not run.

8 State at this commit
======================

The top's first repeater pass is routed clean at commit c4bc1eb
(``build/vrc/5_5_repeat.odb``, not committed). The second pass ran
once outside make at commit 75e2869 and routed clean; the third
pass, the finishing stage and every sign-off of the new top, the early
termination top, flat timing and the own checks on the routed netlists
are not in this record. Since commit 75e2869 changes the stage's
script, the next ``make final-vrc`` runs the first pass again. No
picture of the new layout was taken; R28's picture of the sized top
(``R28-vrc-size.png``) is the latest. The scratch trials' databases
were not kept. CI in a fresh clone with an empty HOME passed at commit
78e168e in 22.8 minutes, beside the stage's third run.
