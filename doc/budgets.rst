.. ------------------------------------------------------------------
.. budgets.rst            Derivation of the main sizes and margins
.. ------------------------------------------------------------------

======================
Theremin-VRC Budgets
======================

Theremin-VRC renders a 512-cubed volume of 16-bit voxels at 60 frames/s on
eight pipeline partitions in ASAP7. Its clock, schedule, timing margins,
power grid and outline all follow from that rate, from the kit and from the
floorplan of two rows of four partitions. Figures marked as estimates rest
on the planned cell counts or on typical-only SRAM views. The first
synthesis and placement replace them, and runs/ records the measured
figures.

1 Clock
=======

The core clock follows from the frame rate, as the table shows.

=====================================  ====================
Quantity                               Value
=====================================  ====================
Samples a frame                        512^3 = 134.2 M
Samples a second at 60 frames/s        8.05 G
Slots a second on eight pipelines      1.007 G
Clock with 8% for tile edges           1.087 GHz
Core clock                             1.1 GHz (909 ps)
=====================================  ====================

The chosen clock is 1.2% above the rate needed. Six pipelines at the same
clock would give 45 frames/s.

2 Schedule
==========

2.1 Slice of a tile
-------------------

A tile slice needs a 65 x 65-voxel footprint, because bilinear resampling
of row 63 and column 63 reads row 64 and column 64. The memory streams it in
raster order, eight voxels a beat, and the top realigns the beats into beams
of eight rays (Specification 2.3, 2.4). The beats and slots of one slice are
given below.

=====================================  ====================
Quantity                               Value
=====================================  ====================
Footprint voxels, 65 x 65              4,225
Beats, 4,225 / 8 rounded up            529
Slots, 65 rows of eight beams          520
Cycles without a slot                  9
=====================================  ====================

2.2 Tile and frame
------------------

After the last slice, a flush pass of 520 slots composites sample N-1, and a
tail of 64 slots without data moves the samples still in flight to the ray
buffers. The tail is the partition's latency bound of 56 slots plus one row
of eight. The turnaround then drains the 4,096 pixels of the tile at two a
cycle (2,048 cycles) and needs a few more cycles to start and to empty. Its
init writes follow the drain, and the next tile's depths arrive at four a
beat every other cycle, the drain rate. The table gives the
cycles of one tile at N = 512 with a voxel source that never stalls.

=========================================  ==============
Item                                       Cycles
=========================================  ==============
Slices, 512 x 529                          270,848
Flush, 520 slots                           520
Tail, 64 slots                             64
Turnaround                                 about 2,060
Tile                                       about 273,500
Frame, 64 tiles                            about 17.50 M
Frame rate at 1.1 GHz                      62.8 frames/s
=========================================  ==============

A frame also begins with one turnaround that only initialises, about 2,060
cycles at one depth beat every other cycle, which changes the frame rate by
about 0.01%.

2.3 Throughput bound
--------------------

The bench figure ``slice_cycles`` is the mean number of cycles per voxel
slice in steady state, stalls included (Specification 2.5). Its bound is
512 cycles plus the 8% for tile edges. The table shows what the bound leaves
to the voxel source and what frame rate it still gives.

=========================================  ==============
Item                                       Cycles
=========================================  ==============
Bound, 512 x 1.08                          553
Measured with a source that never stalls   529
Left for stalls of the voxel source        24 a slice
Tile, 512 x 553 + 584 + 2,060              285,780
Frame at the bound, 64 tiles               18.29 M
Frame rate at the bound                    60.1 frames/s
=========================================  ==============

3 Timing margins
================

3.1 Core stage
--------------

Setup is checked at SS, 0.63 V and 100 C with 27 ps of uncertainty and a 5%
derate on cells and nets, early and late. Hold is checked at FF with 8 ps of
uncertainty and the same derate. The table gives what a register-to-register
stage keeps at setup.

=========================================  ==============
Item                                       ps
=========================================  ==============
Period                                     909
Setup uncertainty                          27
Derate, 5% of the rest                     about 44
Clock to output, logic and setup           about 838
=========================================  ==============

This holds about 12 to 15 levels of simple logic or one 8 x 8 multiply. A
13 x 13 or a 22 x 13 multiply takes two stages.

3.2 SRAM
--------

The macros (``fakeram_256x64`` and ``fakeram7_256x32``) have typical views
only, so their timing carries a 10% derate. Their figures are given below.

=========================================  ======  ========
Figure                                     View    Derated
=========================================  ======  ========
Clock to output (ps)                       218     240
Input setup (ps)                           50      55
Input hold (ps)                            50      55
=========================================  ======  ========

A read leaves 909 - 27 - 240 = 642 ps of the cycle, less than an 8 x 8
multiply needs once the wire from the macro's pin edge is added. Every SRAM
output is therefore registered before any arithmetic. The 55 ps of hold at
every macro input is met with delay buffers at the pin edge, so room is kept
beside the macros for them. Figures that rest on these typical-only views
are estimates.

4 Voxel input
=============

The voxel bus arrives with 65% of the period used outside the block, because
the memory controller sits across the die with no retiming register before
the north edge. ``vox_in_ready`` leaves under the same budget. The table
gives the time left inside for an input.

=========================================  ==============
Item                                       ps
=========================================  ==============
Period                                     909
Input delay, 65%                           591
Left inside the block                      318
Setup uncertainty                          27
Input buffer, wire and register setup      291
=========================================  ==============

To keep each of the 129 input paths to a buffer and a short wire, the first
register of every voxel bit sits within about 20 um of its pin, and the
capture registers load in every cycle, so that no input pin fans out to an
enable. The bus reaches the eight partitions only in the later cycles of the
voxel trip (section 6). ``vox_in_ready`` is driven straight from a register
near its pin.

5 Partition boundary
====================

5.1 Port budget and ring wire
-----------------------------

One set of partition constraints holds in all eight placed contexts. Every
partition input feeds a register and every output is driven by one, with at
most a gate between, and 60% of the period is set outside the partition on
both. The table shows the split and what it leaves between two partitions.

=========================================  ==============
Item                                       ps
=========================================  ==============
Period                                     909
Outside a partition, 60%                   545
Inside a partition, 40%                    364
Inside both ends of a hop, 2 x 364         728
Left between them                          181
Less setup uncertainty                     154
=========================================  ==============

Ring hops within a row cross one channel of at most 12 um. The longest hops
are the wrap from ``u_pipe7`` to ``u_pipe0`` and the turn from ``u_pipe3`` to
``u_pipe4``. Both ring groups stand at the same height on their edges, so
after MY the partners of the wrap and of the turn stand level, one row pitch
apart, and the wire runs down a side margin. Its length follows from the
outline estimate (section 9).

=========================================  ==============
Item                                       um
=========================================  ==============
Partition height (estimate)                105
Channel between the rows                   12
Row pitch                                  117
With the run across the side margin        about 130
=========================================  ==============

The margins are plain routing channels without cells, so the driving
partition's output carries the whole wire. The partition outputs are
constrained with the load of about 130 um of wire. The slot bus to the
bottom row and the pixel streams of the top row run about one row pitch as
well, so the same load serves them.

5.2 Clock at the boundary
-------------------------

Each partition's clock pin stands at the centre of its north edge, and the
partition's own tree reaches its registers after an insertion delay of about
85 ps (first estimate; the routed partition of run R5 measured 203 ps at SS
and 123 ps at FF). A top tree balanced to the clock pins would clock the
partition registers that much later than the top's own, and every
top-to-partition input would miss hold at FF by about 50 ps. The top's tree
therefore reaches each partition clock pin early by that partition's
insertion delay, taken from its abstract at each corner, so the registers
of both levels share one mean arrival.

At every corner, each register at a partition boundary, in a partition or
at the top, must be clocked within 5% of the period (45 ps) of the top's
mean arrival. A partition's port registers must lie within the same 45 ps of
the insertion delay that its abstract gives.

6 Voxel trip
============

A voxel reaches the resampler of a partition five cycles after the beat
that completes its beam is accepted, if no freeze intervenes
(Specification 4.1). The table places each cycle.

=====  ==============================  ==================================
Cycle  Register stage                  Place
=====  ==============================  ==================================
1      Input register                  north strip, within 20 um of pins
2      Crossbar and two-beat window    north strip
3      Slot register                   north strip
4      Partition input register        north edge of each partition
5      Resampler                       partition
=====  ==============================  ==================================

The only long wire of the trip runs from the slot register to the partition
input registers, up to one row pitch for the bottom row, and falls under
the budget of section 5.1. The trip of five cycles is the architecture's
bound.

The top's beat-to-slot assertion checks cycles 1 to 3 in every bench run.
``make slot-hold`` checks cycles 4 and 5 in each partition on the RTL: the
input register holds the slot one cycle after the beam ports carry it,
and the resampler's first stage takes it one cycle later and loads
nothing in a cycle without a slot, while the slot clock ticks only at
the edges that its gate's enable allows.

7 Register crossing
===================

The ring node raises its request on the ``reg_clk`` edge at which byte 5
arrives in its input register, and must see the acknowledge, after its
two-stage synchronizer, while byte 8 is there three edges later (Ports and
Registers 3.2). The acknowledge must therefore reach the synchronizer within
two ``reg_clk`` periods of the request. The table gives the worst case on
the core side.

=========================================  ==============
Step                                       ns
=========================================  ==============
Request to the first core edge             up to 0.91
Metastable first stage, one more edge      0.91
Second synchronizer stage                  0.91
Access and acknowledge register            0.91
Request to acknowledge                     3.64
Two ``reg_clk`` periods                    8.00
Left for wires, clock to output, setup     4.36
=========================================  ==============

Without a core reset, every access that can be performed therefore answers
*done*.

8 Power
=======

The static IR-drop limit is 3% per rail, and the drops of the two levels
add. The share of each level is given below at the nominal 0.70 V that the
drop analysis uses.

=========================================  ======  ========
Level                                      Share   mV
=========================================  ======  ========
Partition                                  0.5%    3.5
Top                                        2.5%    17.5
Rail                                       3.0%    21.0
=========================================  ======  ========

A partition carries its grid on M1, M2, M5 and M6 over about 100 um and
takes supply at its M6 pins across its whole area, so its drop is small.
The top carries the current from the bumps through its M8 and M9 grid.
The sign-off tool's notes for ASAP7 give about 2.7% of drop on the thin M9
with one feed point a bump at 1.6 W/mm2, which is above the top's share,
and about 1.3% with feed points on the straps under each bump's footprint.
The top is therefore fed at those straps, with the bumps of each rail at
most 50 um apart. The macros are counted at fixed power, as the table
shows.

=========================================  ======  ======  ========
Macro                                      Count   mW      mW total
=========================================  ======  ======  ========
``fakeram_256x64``, per partition          2       3       6
``fakeram7_256x32``, per partition         3       2       6
Per partition                              5               12
Eight partitions                           40              96
=========================================  ======  ======  ========

At about 1.5 W/mm2 the die of about 0.124 mm2 (section 9) draws about
190 mW, or 0.30 A at 0.63 V (estimate). The macros are about half of it.

9 Outline
=========

A partition's outline follows from its cell count, its five macros and a
starting utilisation of 52%, taken as standard-cell area over the core less
the macros and their halos. The plan's estimate and the first synthesis and
floorplan (run records R1 and R2) are compared below.

=========================================  ==============  ==============
Item                                       Plan            First run
=========================================  ==============  ==============
Partition cells                            24,000          22,210
Partition cell area, um2                   about 3,500     3,004
Macros, um2                                2,458           2,458
Starting utilisation                       52%             51.8%
Partition die, um                          100 x 105       98.8 x 103.7
=========================================  ==============  ==============

The five macros stand in a row along the south edge, 58.5 um wide in all,
which leaves room on the 98.8 um edge for the routing gaps between facing
pin edges. The die follows from two rows of four partitions, as the next
table shows. The channel widths are the widest within 12 um that keep the
partition pins on the top's tracks and the partitions on the row grid.

=========================================  ==============  ==============
Item                                       Plan, um        First run, um
=========================================  ==============  ==============
Channel between partitions                 12              11.772
Side margins                               12              11.556 to 11.772
Channel between the rows                   12              10.800
North strip                                (48 for both)   21.600
South strip                                                10.800
Die                                        460 x 270       453.9 x 254.9
=========================================  ==============  ==============

The strips hold the top's 16,264 cells (2,223 um2) at about 15%
utilisation, because their height is set by the routing of the voxel bus
and the slot broadcast, not by cell area.

10 Vt mix
=========

Cells are LVT, with SLVT allowed on at most 35% of the cells of each level.
The limit at the planned sizes is given below.

=========================================  ======  ========
Level                                      Cells   SLVT max
=========================================  ======  ========
Partition, first synthesis                 22,210  7,773
Top, first synthesis                       16,264  5,692
=========================================  ======  ========

The limit applies to each partition and to the top separately, counted on
each level's final netlist.
