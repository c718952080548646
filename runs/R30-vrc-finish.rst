.. ------------------------------------------------------------------
.. R30-vrc-finish.rst      The top finished on the ring-fix RTL, not signed off
.. ------------------------------------------------------------------

=========================================================================================
R30 The Top Finished on the Ring-Fix RTL: First Sign-Off Reading (Two Misses) and Rebuild
=========================================================================================

R29 left the top on the RTL of commit 1978b3a routed clean through its
second repeater pass. R30 runs the third pass and the finishing stage,
reads the first sign-off of the result, finds the cause of its two
misses, and adds a last routed stage, ``5_8_drive``, in two versions.
The machine was replaced between the first and the second version, so
the second version's layout is built again from an empty build folder.

1 Third pass and first finish
=============================

``make final-vrc`` ran from ``5_5_repeat`` with the scripts of commit
75e2869, in the build folder of R28 and R29:

=================  ======================================================================
Stage              Result
=================  ======================================================================
``5_5_repeat``     491 nets selected, 488 given repeaters (1,397 cells); route 29,968,
                   600, 178, 4, 0 violations; the same as R29's run outside make
``5_6_repeat``     23 nets, 33 repeaters, 6 drivers resized, 63 nets routed again;
                   1,647, 12, 9, 0 violations
``5_7_repeat``     4 nets selected, 2 given 3 repeaters; 2 left, since their wires need
                   none by the Elmore estimate: ``_01852_`` (driven by ``beam_b[12]``,
                   an SDFHx1's QN, 352 ps at SS) and ``_03426_`` (``beam_voxel[239]``,
                   310 ps), each into an INVx8; 5 nets routed again, 232, 10, 9, 0
                   violations; clock leaf ``clknet_leaf_96_clock_north_net`` at 70.1 ps
                   listed only, since the second and third passes move no leaf
``6_final``        setup +1.9 ps at SS, hold +5.2 ps at FF, 4 pins over the 320 ps slew
                   limit, 23,139 cells
=================  ======================================================================

2 First version of ``5_8_drive``
================================

Commit 05eedf6 adds ``5_8_drive`` on the third pass's extraction: every
signal net with an input pin over 290 ps at SS gets a strong driver (a
buffer or inverter upsized to BUFx16f or INVx8, any other driver a
BUFx16f beside it), then hold repair, legalisation of the new cells
only and an incremental route of their nets. It added 2 BUFx16f and
routed 4 nets (61, 7, 7, 0 violations). ``6_final``: setup +1.9 ps at
SS, hold +5.2 ps at FF, no pin over the slew limit, 23,141 cells, SLVT
0.4%.

``R30-vrc-final.png`` (``make picture-vrc PICTURE_STAGE=6_final``)
shows the top's finished layout before the second version of
``5_8_drive``; the picture was made on the old machine.

3 First sign-off reading
========================

``signoff run signoff/vrc.toml --record -j 10`` on that layout passed
every check but two (drc took 32 minutes):

- ``slack``: setup at SS in ``func`` -21.9 ps, input ``pix_out_ready``
  to ``pix_out_data[49]``, 43 of 8,708 endpoints, -0.44 ns in total;
- ``clocks``: clock slew 66.5 ps at TT against 60 at ``beam_fx[25]/CLK``,
  4 of 3,453 pins, all on ``clknet_leaf_96_clock_north_net``.

``make flat-timing`` on the same databases failed too: setup at SS
-31.4 ps on the same path, hold +3.4 ps at FF.

Cause of the setup miss. The port budgets refer to the register nearest
the mean clock arrival (``at_mean_arrival`` of the sign-off tool's SDC
helper), which is chosen when the SDC is read. The flow's stages read
the SDC before the parasitics, so they chose it on arrivals without
wire delay: ``beam_row[36]``, 416.3 ps at SS. Sign-off, which reads
the SPEF first in a session of one corner, chose ``cfg_shade[17]`` at
440.2 ps, so every input's budget came 24 ps later than the flow had
repaired for. Single-corner sessions in a scratch folder that read the
SPEF first reproduced sign-off's -21.9 ps exactly, and with both
corners loaded the same order read -23.2 ps. ``pix_out_ready`` carries
seven hold buffers and an input buffer ahead of a BUFx16f of fanout 48;
read on the extracted arrivals, its hold at FF is +55.1 ps rather than
+35.4 ps, so the hold buffers were sized against the early reference
as well. Flat timing, whose mean runs over every register of the top
and the eight partitions, chose a register of ``u_pipe5`` at 449.7 ps,
9.5 ps later than sign-off.

Cause of the clock slew miss: ``clknet_leaf_96_clock_north_net`` was
over 58 ps at SS after the first pass, which alone moves leaf buffers.

4 Second version of ``5_8_drive``
=================================

Commit 44a1687 changes the stage:

- it reads the SDC after the extraction, so the reference register is
  chosen as sign-off chooses it, and prints it;
- a clock leaf whose flops see over 58 ps at SS has its buffer moved to
  its sinks' middle where it lies over 10 um from it, its parent trunk
  routed again on M6 and M7;
- after hold repair (margin 5 ps), setup is repaired with a margin of
  20 ps, SLVT allowed, without buffer removal: removing the hold
  buffers of ``pix_out_ready`` was tried in the stage and the
  incremental global router stopped with GRT-0703 on the joined nets,
  as the repeater stage's comment records;
- cells that only took another threshold voltage keep their place and
  wires; a cell in place whose pin setup repair moved to another net has
  that net routed again (a trial with a 3 ps margin took setup from
  -23.1 to +3.5 ps with four such swaps and one pin swap, and showed
  that the pin swap needs the reroute).

Before the top reached the stage again, the stage's script ran once in
a scratch folder on the finished partition (``6_final`` with its SPEF,
fillers removed first), with four changes so that every branch runs:
signal nets from 200 ps, clock leaves from 20.5 ps, a leaf buffer moved
from 0.5 um away, setup margin 25 ps, and trunks on M5 and M6, the
partition's top layers. It selected 8 nets and 3 leaves, resized 2
drivers, added 6 buffers, moved the 3 leaf buffers (1.1 to 8.9 um),
made 3 threshold voltage swaps in place and 15 pin moves of cells in
place, routed 29 nets again and ended with 0 violations; setup went
from +21.1 to +25.2 ps and hold from +3.7 to +5.1 ps on the stage's own
reading. Two earlier tries of that trial stopped in legalisation
(DPL-0036): the first with thresholds that took 125 nets and dozens of
leaves, the second because the finished partition's fillers left no
free site; the top's ``5_7_repeat`` has no fillers. A third stopped in
the router (DRT-0155) on a trunk given M7, which the partition does not
have.

The margin of 20 ps covers flat timing's later reference (9.5 ps in the
first reading) with room for the difference between the flow's two
corners in one session and sign-off's one.

5 Rebuild on a new machine
==========================

The machine that held the build folder was replaced before the second
version had run, so ``make -j2 final-vrc`` started at commit 44a1687
with ``build`` linked to an empty folder, the partition's chain and the
top's synthesis side by side, eight threads each. Beside it ran the
early termination partition (``make eco-rtl eco-vrc_pipe``, four
threads), the partition's and the early termination partition's
release sign-off, and CI in a fresh clone. Stage ends, from the
databases' times of writing:

========================================  ==========
Stage                                     Ended
========================================  ==========
start                                     08:10
partition ``6_final``                     08:46
top ``5_1_global_route``                  08:45
top ``5_route``                           10:56
top ``5_2_repair``                        11:48
top ``5_3_eco``                           12:42
top ``5_4_size``                          13:32
top ``5_5_repeat``, stopped               15:10
========================================  ==========

The top's detailed route took 2 h 11 min, against 41 min in R22 on the
previous RTL: its first two iterations ran beside the partition's route
and the early termination script (23 and 28 min), it stood at 42
violations after its seventh iteration and then needed the router's guide and
stubborn tile iterations to end clean, at up to 39 GB.

The rebuild did not repeat R28's top. The stages read, at SS on their
own extraction (R28's readings of the same stages in brackets): repair
-122.0 ps before (-146.4), +19.9 ps after on its estimates; routed ECO
-139.7 ps before (-113.9); driver sizing -53.7 ps before (-82.7) and
-42.3 ps after; first repeater pass -30.3 ps before (-59.8). The top's
detailed route already differed: R28's ended clean in 67 minutes, this
one needed the extra iterations above. The tools print the same
version (OpenROAD 26Q2, Yosys 0.69). The cause was found in R31: the
partition's timing views of this rebuild were written from the
partition's floorplan or placement, before its clock tree existed,
since the views came from the newest partition database found when
they were written and ``-j2`` wrote them while the partition was still
being placed (the top's global route ended a minute before the
partition's ``6_final``). The whole rebuilt top, from placement on, was
laid out on views without the partition's insertion delay. The first repeater pass selected 450
signal nets, 2 tie nets and 4 clock leaves (R29's run: 491 nets), gave
442 nets repeaters and changed 1,432 cells, and routed 1,939 nets again,
starting from 23,622 violations.

Results beside the top's stages, on the committed tree of 44a1687:

====================================================  ==========================================================
Step                                                  Result
====================================================  ==========================================================
partition, within ``make -j2 final-vrc``             setup +21.1 ps at SS, hold +3.7 ps at FF, as R6
``make eco-rtl eco-vrc_pipe``                         setup +21.1 ps at SS, hold +4.1 ps at FF, as R23
``signoff run signoff/vrc_pipe.toml --release``       SIGNOFF PASS vrc_pipe: 29 passed, record 17 of 17
``signoff run signoff/vrc_pipe_eco.toml --release``   SIGNOFF PASS vrc_pipe_eco: 30 passed, record 17 of 17
CI in a fresh clone, empty HOME                       passed in 32.9 min, beside the top's stages
====================================================  ==========================================================

6 State
=======

The rebuilt top's first repeater pass (``5_5_repeat``) stopped. After
its repeaters, hold and setup repair it read setup +9.4 ps at SS and
hold +5.0 ps at FF on its estimates; its first route, from 23,622
violations, ended with one: a short on M6 between ``repeat_net_13004``
and the obstruction of ``u_pipe1`` at x = 124.85, y = 206.34 um. The
stage routed that net again on widened guides, kept off the partitions'
blocked layers, and the second route left the same one, so the stage
saved ``5_5_repeat_failed.odb`` and stopped, as written, since the
count did not fall. Read on the failed database: the net runs from
``repeat_buffer_13005`` at (127.80, 242.87) um, north of ``u_pipe1``, to
``repeat_buffer_13004`` at (124.56, 127.04) um, south of it, up the
column channel along the partition's west edge (x = 124.848 um), and
the short lies on that edge, 0.06 um into the obstruction. Why the
router keeps the wire on the edge after the guides were kept off the
partition was not read.

At this record's last commit the top with the ring fixes is therefore
laid out through driver sizing only on the new machine; ``5_8_drive``
has not run on the top, and the top's sign-off, the early termination
top, flat timing and the own checks on the top's netlist have not run
on the new RTL. ``signoff/pending`` lists the item.
