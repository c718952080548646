.. ------------------------------------------------------------------
.. integration.rst        Notes for chip integration
.. ------------------------------------------------------------------

================================
Theremin-VRC Integration Notes
================================

1 Block
=======

Theremin-VRC is the volume ray caster of a CT and MR visualization
accelerator, and the chip carries one. It renders a volume of 16-bit voxels
in shear-image order, one tile of 64 x 64 rays at a time, at 60 frames/s for
a 512-cubed volume and a 512 x 512 image. The block (``vrc``) is hardened in
ASAP7 and contains eight pipeline partitions (``vrc_pipe``) and a shared
top. It takes voxels from the memory controller, polygon depths from a
depth source and register accesses from the chip's register ring, and sends
finished pixels to a pixel sink. Its main figures are given below.

==============================  =============================================
Item                            Value
==============================  =============================================
Technology                      ASAP7
Core clock                      1.1 GHz at SS, 0.63 V, 100 C
Register ring clock             250 MHz, asynchronous to the core
Cells                           about 206,000 (estimate)
SRAM macros                     16 ``fakeram_256x64``, 24 ``fakeram7_256x32``
Outline                         about 460 x 270 um (estimate)
Signal routing                  M1 to M7
Power grid of the top           M8 and M9
==============================  =============================================

The voxel stream, the clock, the core reset and scan are on the north edge.
The depth stream, the register ring and its reset are on the west edge, and
the pixel stream is on the south edge (Ports and Registers 1).

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, whose periods in each mode are given below.

==============  ======  ================================  ===================
Clock           Edge    Period in ``func``                Period in ``shift``
==============  ======  ================================  ===================
``clk``         north   909 ps                            10 ns
``reg_clk``     west    4 ns, asynchronous to ``clk``     10 ns
==============  ======  ================================  ===================

``clk`` is driven by the chip's core clock tree to the block's clock pin.
The block has its own tree behind the pin, and its Liberty view gives the
insertion delay at each corner for the chip's tree to balance against. The
block is timed with 27 ps of setup uncertainty and 8 ps of hold
uncertainty, and jitter and chip-level skew at the pin must fit within
them. ``reg_clk`` may have any phase against ``clk`` and any period of 4 ns or
more, because every path between the domains passes the block's own
synchronizers and the acknowledge must arrive within two ``reg_clk``
periods (Budgets 7). In ``shift`` both clocks should come from the same tester
clock.

2.2 Resets
----------

Each reset affects its own domain alone, as the table shows
(Specification 5).

==============  ======  =================================================
Reset           Edge    Effect when asserted alone
==============  ======  =================================================
``rst_n``       north   The frame stops, every stream empties and the
                        configuration returns to its reset values. The
                        ring answers every access with *not performed*.
``reg_rst_n``   west    The ring node returns to idle. The configuration
                        and the frame are left alone.
==============  ======  =================================================

Both resets are active low and asynchronous at the pins. Each is
synchronized by two stages in its own domain and every register resets
synchronously, so the domain's clock must run while its reset is low. Hold
each reset low for at least two cycles of its own clock. Either reset may
be asserted alone and at any time, and the two may be released in either
order. While the logic behind a port is in reset, neither its ready nor its
valid output is high, so no transfer takes place on it.

After a core reset, software writes the configuration and the
classification table again before it starts a frame. The rules for a ring
reset are given in section 6.

3 Port timing
=============

Budgets are fractions of the period of the port's clock and count from the
mean clock arrival at the block's registers (Ports and Registers 1). The
chip sees that arrival as the clock pin's arrival plus the insertion delay
of the block's Liberty view. The table gives the time that each port leaves
to the chip outside the block.

=====================================  ======  ===========  ======  ============
Port                                   Dir     Clock        Budget  Outside (ps)
=====================================  ======  ===========  ======  ============
``vox_in_valid``, ``vox_in_data``      in      ``clk``      65%     591
``vox_in_ready``                       out     ``clk``      65%     591
``depth_in_valid``, ``depth_in_data``  in      ``clk``      40%     364
``depth_in_ready``                     out     ``clk``      40%     364
``pix_out_valid``, ``pix_out_data``    out     ``clk``      45%     409
``pix_out_ready``                      in      ``clk``      45%     409
``reg_in``                             in      ``reg_clk``  50%     2,000
``reg_out``                            out     ``reg_clk``  50%     2,000
``scan_in``                            in      shift        50%     5,000
``scan_out``                           out     shift        50%     5,000
=====================================  ======  ===========  ======  ============

An input must be stable at its pin within its outside time after the clock
edge. An output is stable within the rest of the period, and the outside
time is what the chip's path from the pin to its register may take. Every
port is timed with a ``BUFx4_ASAP7_75t_L`` driving it and a load of 10 fF.
A weaker driver or a larger load on the chip side must be timed again at
chip level. ``rst_n``, ``reg_rst_n``, ``scan_en`` and ``test_mode`` are
asynchronous or static and have no budget.

4 Memory controller
===================

The memory controller sends every voxel of a frame on ``vox_in`` in the
order of Specification 2.2 to 2.5. Its duties are these:

- Tiles follow Z-order with positions outside the image skipped, and each
  tile runs through slices 0 to N-1, front to back.
- The footprint of tile (tx, ty) in slice k is 65 x 65 voxels from
  (64 tx + ix(k), 64 ty + iy(k)). The offsets px and py start at zero in
  slice 0 of every tile and grow by ``shear_x`` and ``shear_y`` in 1/64
  voxel each slice, and ix and iy are their floors in whole voxels.
- The footprint streams in raster order, x fastest, eight voxels a beat,
  529 beats a slice. The last beat holds one voxel and its other lanes are
  ignored.
- Voxel (x, y) travels on lane (x + y) mod 8, which is its memory bank.
  Lane m is bits 16 m + 15 to 16 m of ``vox_in_data``.
- Every voxel outside the volume, negative coordinates included, is sent
  as zero.
- The controller uses the same ``last_slice``, ``tiles_x``, ``tiles_y``,
  ``shear_x`` and ``shear_y`` as the block's ``VOLUME`` and ``SHEAR``
  registers. The block does not export them.

At one beat a cycle the stream carries 16 bytes at 1.1 GHz, or 17.6 GB/s.
The block takes a beat in every cycle of a slice pass, except that while
the source withholds the tile's last beat, ``vox_in_ready`` is high only in
every other cycle, so that beat can wait one cycle. It holds
``vox_in_ready`` low through the flush, the tail and the turnaround of each
tile, about 2,640 cycles. The controller's stalls may average 24 cycles a
slice before ``slice_cycles`` reaches its bound of 553 (Budgets 2.3).

The block has no output that marks the start of a frame. Software starts
the controller, the depth source and the pixel sink for each frame, and
the controller may present its first beat before the start. After a core
reset the controller abandons its stream and starts again with the next
frame.

5 Depth source and pixel sink
=============================

The depth source sends one 16-bit depth for every ray, four a beat on
``depth_in``, the first in bits 15:0. Depths follow pixel order, which is
raster order within the tile (x fastest) with tiles in the same Z-order as
the voxels, 1,024 beats a tile. The first tile's depths are taken before
its first slice, and every later tile's during the turnaround that drains
the tile before it. ``depth_in_ready`` follows the drain, so the source
waits for it. A source that cannot deliver 1,024 beats within a turnaround
of about 2,060 cycles lengthens the frame. The block converts each depth
with ``z0`` and ``zscale`` of the ``DEPTH`` register (Specification 3.7).

The pixel sink receives two pixels a beat on ``pix_out`` in the same order,
the even x in bits 31:0, each ``{A, B, G, R}`` with R in the low byte. A
tile's 2,048 beats leave during its turnaround. The sink may hold
``pix_out_ready`` low, and every cycle it does so lengthens the
turnaround.

6 Register ring
===============

The block is one node of the chip's byte-serial register ring. ``reg_in``
comes from the previous node or the master, and ``reg_out`` goes to the
next. A byte on ``reg_in`` leaves on ``reg_out`` two ``reg_clk`` cycles later,
so each node adds two cycles to the ring. A packet is 13 bytes and begins
with a header byte with bit 7 set, which holds the op (1 read, 2 write) and
a 5-bit hop count. Every node decrements the hop count of each header it
passes on, 0 wrapping to 31, so that no later node of a ring of up to 32
nodes sees a count of zero for a packet that one node has taken. The node
that receives zero performs the access. The master therefore sets the count
to the number of nodes between itself and this block, and a ring holds at
most 32 nodes. The answer travels in the same
packet, read data in bytes 8 to 11 and status in byte 12 (Ports and
Registers 3.1), and the master reads it when the packet has come round.
Bytes with bit 7 clear between packets are idle, and the master leaves at
least one between packets. With that idle byte a packet takes 14 bytes of
the ring, or 56 ns at 250 MHz, so the 256 entries of the classification
table load in about 14.4 us.

Software writes the configuration registers, writes ``TABLE_INDEX`` and the
table entries through ``TABLE_DATA``, then writes 1 to ``CONTROL`` and polls
``STATUS`` until busy clears. Writes while a frame runs are not applied and
set ``dropped`` (Ports and Registers 4). An access answered with 0x02
(*not performed*) is sent again later. An access answered with 0x03 (*timed
out*) comes only with a core reset, which returns the configuration to its
reset values, so software then writes the configuration again in full.

After a ring reset the node takes no header until it has received 13 idle
bytes in a row. The master must therefore send at least 15 idle bytes after
``reg_rst_n`` rises, which covers the two cycles of the reset synchronizer.
In a ring of several nodes, a header that reaches the node earlier passes
with its hop count unchanged and addresses the wrong node further along,
and a packet cut by the reset reaches the next nodes incomplete. Assert
``reg_rst_n`` only while the master sends idle bytes, or together with the
ring reset of every other node.

7 Scan
======

The block has full scan with mux-D scan flops in 36 chains, with
``scan_in`` and ``scan_out`` on the north edge. Chains 0 to 31 are chains 0
to 3 of ``u_pipe0`` to ``u_pipe7`` in order, and chains 32 to 35 are the
top's own. In ``shift``, ``scan_en`` and ``test_mode`` are high and both
clocks run at 100 MHz. The clock gates are enabled by ``scan_en``, so every
scan flop shifts. In ``func`` both inputs are held low. The length of each
chain follows from scan insertion and can be read from the netlist.
In the early termination build, partition chain 2 also holds the
thirteen threshold flops, so top chains 2, 6 and so on to 30 are 13 flops
longer than in the frozen build.

8 Power
=======

The block has one supply (``VDD``) and one ground (``VSS``). Each partition
carries its grid on M1, M2, M5 and M6 with its supply pins on M6, and the
top's grid on M8 and M9 drops onto those pins. The chip feeds the block
from bumps above it. The top grid takes supply at the M9 straps under the
footprint of each bump, and the bumps of each rail stand at most 50 um
apart.

The block's static IR-drop budget is 3% per rail at 0.63 V, counted from
those feed points inward, and is split as 0.5% in the partitions and 2.5%
at the top (Budgets 8). The macros are counted at 3 mW for each 256x64 and
2 mW for each 256x32. Drop in the bumps and the package belongs to the
chip. The block's IR-drop check feeds the grid at the bump positions that
its flow assumes, so the chip's bump map over the block must match them.

9 Hand-off views
================

The flow produces the views below for the block (``vrc``) and for the
partition (``vrc_pipe``), whose abstract and timing views serve the top's
assembly and the flat timing. ``make views`` writes them from the routed
databases of both levels and collects them under ``build/handoff/vrc/`` and
``build/handoff/vrc_pipe/``. The build folder is never committed, so the views
exist only in a checkout where the flow has run. The README's table of
results and runs/ say which build a set of views came from and whether it
signed off.

The table lists the files of each level.

==============  =======================================  ============================
View            Files (NAME is ``vrc`` or ``vrc_pipe``)  Content
==============  =======================================  ============================
Layout          ``NAME.gds``                             final layout
Abstract        ``NAME.lef``                             outline, pins, blockages
Timing model    ``NAME_slow.lib``, ``NAME_fast.lib``,    one Liberty view
                ``NAME_typical.lib``                     per corner
Netlist         ``NAME.v``                               final netlist, scan included
Parasitics      ``NAME.spef``                            extracted from the final
                                                         layout with the kit's rules
Constraints     ``NAME.sdc``, ``NAME.func.sdc``,         flow constraints, then
                ``NAME.shift.sdc``                       one file per mode
==============  =======================================  ============================

The slow corner is SS at 0.63 V and 100 C, and the fast corner is FF. Each
Liberty view is written in a session that holds its corner alone, so no
view takes another corner's clock-to-output. Each mode file sets its
periods and test level ahead of the constraints of ``NAME.sdc``, which hold
``scan_en`` and ``test_mode`` at that level by case analysis. Every file
stands alone and reads no other file, so it loads from any folder in
OpenROAD or OpenSTA. The port budgets count from the clock arrival at a
named register, the one nearest the mean arrival at the slow and fast
corners of the routed block, and the clocks are propagated. ``make views``
reads each file again from its package folder and requires exactly the
constraints that the flow's own file gives on the routed block.

``make handoff`` collects the package for chip integration under
``build/handoff/``, listed with checksums in ``MANIFEST.sha256``. Its
``SOURCE`` file names the commit that the package was made from and the
number of tracked files that differed from that commit. No view carries
a date, so an unchanged design gives the same files again.

.. list-table:: Hand-off package
   :header-rows: 1

   * - Folder
     - Content
   * - ``vrc/``, ``vrc_pipe/``
     - views of the closed design
   * - ``eco/vrc/``, ``eco/vrc_pipe/``
     - views and databases (``6_final.odb``, ``6_final.def``) of the design with early ray termination
   * - ``reports/``
     - flat timing of both assemblies (``flat_timing.txt``, ``flat_timing_eco.txt``) and the change list of the early termination ECO (``eco_changes.txt``)
   * - ``doc/``
     - interface, budgets, integration notes and the ECO's description

The reassembled top keeps the closed top's netlist and parasitics, so
``eco/vrc/vrc.v`` and ``eco/vrc/vrc.spef`` equal those of ``vrc/``. Its
Liberty views differ, because they time the paths through the changed
partitions' views.

10 Early ray termination
========================

Early ray termination comes as an ECO on the closed design. It keeps the
outline, the pins and the macro positions, so its views replace those of
the closed design (``build/handoff/eco/``) with no change at chip level.
The threshold is the ``TERM`` register, whose reset value of zero leaves termination off, so
software that never writes ``TERM`` gets the closed design's pixels.
