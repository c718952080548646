.. ------------------------------------------------------------------
.. R33-vrc-facing-clock.rst  The facing registers' clock window kept from the tree stage on
.. ------------------------------------------------------------------

==========================================================================
R33 The Facing Registers' Clock Window Kept from the Clock Tree Stage On
==========================================================================

R31's finished top missed the project's own target for the registers
that face the partitions: Budgets 5.2 asks that each register at a
partition boundary be clocked within 5% of the period (45.5 ps) of the
top's mean arrival at every corner, and ``scripts/target_clock.tcl``
(``make targets-vrc``) read -33.7 to +70.7 ps at SS on R31's layout.
R33 finds where the miss arises, mends the top's clock tree stage, has
that stage and every routed stage after it check the window, and lays
the top out again on the unchanged RTL. No RTL, limit, margin or check
changed.

1 Where the miss arises
=======================

``scripts/target_clock.tcl`` was run by hand, with the Makefile's
arguments and the partition's arrivals from ``make targets-vrc_pipe``,
on the databases of R32's top rebuild (the flow of commit 8120437, which
repeats R31's figures), each stage's own extraction where there is one
and the placement estimate at the clock tree stage:

======================  ===========================  ========  ========  ========
Stage                   Wires                        SS        FF        TT
======================  ===========================  ========  ========  ========
``4_cts``               placement estimate           55.0      37.3      43.6
``5_route``             extracted                    51.7      37.0      42.6
``5_2_repair``          extracted                    52.6      37.6      43.3
``5_3_eco``             extracted                    54.8      40.6      45.9
R31 ``5_7_repeat``      extracted (R31's record)     60.7
R31 ``6_final``         extracted                    70.7      55.5      61.2
======================  ===========================  ========  ========  ========

(worst distance of a facing register from the top's mean, ps; the
target is 45.5 ps at each corner). The miss is made by the clock tree
stage; the routed stages add to it, ``5_8_drive`` by 10 ps when it
routed the trunk ``net6127`` again.

A listing of the tree stage's database (placement estimate, SS) shows
the cause. The tree builder was given clusters of 12 flops within a
30 um diameter (``-sink_clustering_size 12 -sink_clustering_max_diameter
30``); it kept the size but not the diameter. In the north strip, the
leaf ``clknet_leaf_96_clock_north_net`` reached flops from x 266 to
451 um, ``clknet_leaf_95_clock_north_net`` from 367 to 461 um and
``clknet_leaf_94_clock_north_net`` from 246 to 415 um. Leaves 95 and 96
hung from the trunk buffer ``wire6128`` (BUFx24 at x 320 um, input at
374.3 ps), whose other leaves lie at x 318 to 348 um; leaf 95's buffer,
at x 434 um, had its input at 431.8 ps against 397 to 403 ps for the
leaves of ``clkbuf_4_11__f_clock_north_net``, the branch that covers x
384 to 436 um. The twelve facing registers of leaf 95 were clocked
+40.1 to +52.3 ps after the mean and the nine of leaf 96 +34.1 to +55.0
ps; R31's latest registers (``beam_fx[31]``, ``beam_row[35]``,
``beam_fx[32]``) are among them. The clock balancing of the stage
matches only the means of the strips and of the partitions, so nothing
looked at these registers until the finish.

2 The mend
==========

Scratch runs on R32's tree stage database, whose tree was already
balanced, with the placement estimate (SS / FF, latest facing register):

=========================================================  ===============  ===============
Change                                                     Latest           Earliest
=========================================================  ===============  ===============
none                                                       +55.0 / +37.3    -21.8 / -21.9
leaves cut to 30 um, each group's buffer at its middle     +60.2 / +46.6    -27.5 / -26.2
(68 buffers), same parents
far leaf buffers on the nearest parent (3 moved)           +25.1 / +31.1    -19.6 / -20.5
both, cut at 30 um (68 added, 11 moved)                    +24.3 / +31.4    -25.5 / -26.7
both, cut at 45 um (33 added, 9 moved)                     +23.8 / +30.2    -26.6 / -27.0
=========================================================  ===============  ===============

Cutting the leaves alone made it worse, since the far groups' new
buffers hung from the same far trunk; hanging the far leaf buffers from
the branch that covers their place mends it. Commit 233962d builds both
into the clock tree stage (``flow/vrc/cts.tcl``, procedures in
``flow/vrc/facing_clock.tcl``), before the clock balancing:

- every leaf net whose flops span more than 30 um, the builder's own
  diameter, is cut at its widest gaps along its longer side until each
  group fits, and each group gets a buffer of the leaf's cell at the
  middle of its flops on the leaf's parent net;
- a leaf buffer more than 50 um from its parent's driver hangs from the
  nearest driver of leaf buffers in the same strip tree, when that one
  is more than 20 um nearer.

The facing registers are then checked by the rule of
``scripts/target_clock.tcl`` (midpoint of the early and late arrival at
each corner, the mean over all 3,341 top core-clock registers, the
partitions' pins plus their views' insertion delay), at the two corners
that the stages load, SS and FF:

- in the clock tree stage, after the balancing and at its end, on the
  placement estimate, against the window less 10 ps
  (``4_cts_tree_facing_clock.txt``, ``4_cts_facing_clock.txt``);
- in every routed stage, ``5_2_repair`` to ``5_9_drive``
  (``flow/vrc/facing_routed.tcl``), before its changes on the extraction
  of the stage that it reads, against the window itself
  (``STAGE_before_facing_clock.txt``), and after its changes on its own
  estimate, against the window less 10 ps, before it routes
  (``STAGE_changed_facing_clock.txt``).

A stage that finds a register over its limit stops. The 10 ps are the
room for what routing adds after a stage's estimate: from R31's tree
stage to its finish the latest facing register moved by 15.7 ps, and
``5_8_drive``'s estimate read the trunk that it routed again 11.3 ps
early. The routed result of ``5_9_drive``'s last changes and the finish
are judged by ``make targets-vrc`` itself, which also reads TT.

The check was seen to fail on a bad input: on R32's tree stage database
it read 55.0 ps against 35.5 and stopped, and on R32's ``5_3_eco`` with
its extraction, as ``5_4_size`` would read it, 54.8 ps against 45.5
(``scripts/target_clock.tcl``: 54.8 ps on the same database).

The routed stages also run on 12 threads instead of 8 from this commit,
pinned: their detailed routes take most of their time (51.8 of 59
minutes in R32's ``5_3_eco``).

3 The first routed reading
==========================

``make route-vrc`` at commit 233962d: the tree stage added 68 leaf
buffers, hung 20 leaves from a nearer parent and 22 balancing buffers,
and read the facing registers at -25.1 to +28.6 ps around the mean at
SS and -25.2 to +20.5 ps at FF on its estimate (limit 35.5 ps); setup
+5.5 ps and hold +6.0 ps. Global route: no overflow, setup -44.4 ps
after repair (R32: -76.8 ps). The detailed route ended with no
violation.

``5_2_repair``'s check on ``5_route``'s extraction read -47.9 to +36.9
ps at SS and -29.0 to +24.1 ps at FF, and stopped the stage: routed,
the south strip's leaves came earlier than the placement estimate had
them, the latest by 23 ps (``clock_leaf_split_22``, a leaf of four
flops cut from a wider one, at -47.9 ps; ``clknet_leaf_44_clock_south_net``
at -44.6 ps), and the north strip's leaves on the 20-load
``clknet_4_2__leaf_clock_north_net`` later (+36.9 ps). The tree stage
balances the strips' means on the placement estimate; the routed
strips differ from it by more than the 10 ps margin.

Commit d678264 has every routed stage delay, before its own changes,
each leaf whose facing registers lie more than the window less 10 ps
before the mean, by a BUFx4 in front of its leaf buffer, the parent
net routed again with the stage's other changed nets; the stage then
stops only when a facing register lies outside the window itself on
its estimate after its changes. A scratch run of the repair on
``5_route``'s database and extraction delayed seven south leaves and
read -36.3 to +36.7 ps at SS.

The stage's next two runs stopped on faults of the flow: the delay
buffer's net was looked up by a name that ``insert_buffer`` does not
keep, and the detailed route stopped on the scan input of
``beam_fx[47]`` without an access point (DRT-1231), the stop that R28's
first repeater pass had with its cells legalised abutting. Commit
af0a400 reads the delay buffer from the leaf buffer's input and pads
the moving cells of the repair, ECO and sizing stages by one site, as
the repeater and last-misses stages already did.

4 The rebuild
=============

``make route-vrc`` and then ``make final-vrc`` ran in the build folder
of R32, whose stages before the clock tree were unchanged, so the top
restarted at its clock tree stage; the partition and its views are
R32's. Facing registers: the worst distance from the top's mean at SS
and FF, on the wires named (limit 45.5 ps; 35.5 ps at the tree stage).

======================  ======================================  ==================================================
Stage                   Facing registers, SS / FF (ps)          Result (setup WNS at SS, hold at FF, ps)
======================  ======================================  ==================================================
``4_cts``               -25.1..+28.6 / -25.2..+20.5, estimate   68 leaf buffers added, 20 leaves re-parented, 22
                                                                balancing buffers; +5.5, +6.0 on the estimate
``5_route``             -47.9..+36.9 / -29.0..+24.1, extracted  global route no overflow, -44.4 after repair
                                                                (R32: -76.8); detailed route 0 violations
``5_2_repair``          before: as ``5_route``; 7 south leaves  -147.7 before (R32: -146.4); -17.8 and +6.7
                        delayed; -36.3..+36.7 / -29.0..+24.1    after repair on the estimate; 283 cells, 574 nets
                        on the estimate                         routed again, one retry (the scan input of
                                                                ``beam_fx[47]``), 0 violations
``5_3_eco``             before: -38.4..+38.0 / -28.3..+25.0,    -8.8 and -1.3 on 5_2's extraction (R32: -113.9);
                        extracted; 1 leaf delayed; after:       72 gates moved, no clock leaf over 60 um to split,
                        -34.7..+38.0 / -28.2..+25.0, estimate   741 crossing nets on M6 and M7, 839 nets routed
                                                                again, 0 violations
``5_4_size``            before: -34.9..+39.0 / -29.1..+25.7,    -71.8 before, behind the reset synchronizer's
                        extracted; no leaf delayed; after: as   crossing wires into the south strip (R32: -82.7);
                        before, estimate                        -29.1 and +5.3 after sizing on the estimate; 564
                                                                cells, 1,120 nets routed again; stopped in its first
                                                                route (67,335, 1,531, 506, 188, 169, 164, 133,
                                                                133 violations), not finished
======================  ======================================  ==================================================

The stages' times on this machine, with the routed stages on 12
threads: the clock tree stage 7 minutes, global and detailed route 106
minutes (8 threads, ``flow/lib/route.tcl``), ``5_2_repair`` 51 minutes
with two routes, ``5_3_eco`` 44 minutes.

``runs/R33-vrc-repair.png`` is ``5_2_repair``'s layout.

5 Where it stands
=================

- The new layout is not finished. ``5_4_size`` was stopped in its first
  detailed route, unfinished; its widened guides on
  all 1,120 changed nets began the route at 67,335 violations, against
  13,849 for ``5_3_eco``'s plain route. ``make final-vrc`` restarts at
  that stage. The stages after it, the
  finish, ``make targets-vrc`` (the judge of this target, at all three
  corners), the top's and the early termination top's sign-off at the
  release bars, and ``make signoff`` as one target have not run on it.
  R31's layout stays the last finished and the last signed-off one.
- No stage repairs a leaf clocked too late. The latest facing registers
  sit on leaves of ``clknet_4_2__leaf_clock_north_net`` (20 loads, driver
  at x 173 um, leaves at x 195 to 231 um), at +39.0 ps on ``5_3_eco``'s
  extraction against 45.5; a routed stage that moves them past the
  window stops.
- The strips are balanced on the placement estimate, and routed the
  south strip is the earlier: ``5_4_size``'s worst path before its
  repair runs from the reset synchronizer in the north strip, clocked at
  478.2 ps, to ``u_pixel_gather.gen_buffer[4].read_pointer`` in the south
  strip, clocked at 350.7 ps.
- CI in a fresh clone with an empty HOME passed at commit 233962d in
  23.9 minutes (beside the top's detailed route) and at commit 8d0abd0 in
  35.9 minutes (on three sign-off cores, beside ``5_2_repair``).
