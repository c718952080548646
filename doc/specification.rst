.. ------------------------------------------------------------------
.. specification.rst      Theremin-VRC block specification
.. ------------------------------------------------------------------

=====================================
Theremin-VRC Volume Ray Caster
=====================================

1 Design
========

Theremin-VRC renders a volume of 16-bit voxels in shear-image order. The
image is cut into tiles of 64 x 64 rays. Tiles are issued in Z-order, and
each tile is rendered front to back through every voxel slice of the volume
before the next tile starts. Eight identical pipeline partitions
(``vrc_pipe``, instances ``u_pipe0`` to ``u_pipe7``) each resample one
sample per cycle. The shared top (``vrc``) receives voxel beats from the
memory controller, unskews and realigns them into beams, sequences tiles and
slices, converts polygon depth to per-ray clip slices, gathers finished
pixels and holds the register file, which is reached over a byte-serial
register ring.

The core clock is 1.1 GHz (909 ps). A 512-cubed volume is 8.05 G samples
per second at 60 frames/s, or 1.007 G slots per second on eight pipelines.
With 8% added for tile edges this is 1.087 GHz.

Every stream between units and at the ports is a valid/ready stream, as in
"A High-Performance Neural Rendering Accelerator Based on Novel Multi-Level
Ray Scheduling and Dual-Process Backend", section II.A. A transfer takes
place in a cycle in which both valid and ready are high, and a source that
raises valid at a port holds valid and data until the transfer. Every buffer that is
read and written in the same cycle is split into even and odd single-port
banks, as in section II.B of the same paper.

2 Geometry and schedule
=======================

2.1 Rays and pipelines
----------------------

A ray is named by its position (x, y) within its tile, 0 to 63 each.
Pipeline ``p`` owns the rays with ``x mod 8 = p``. The beam number of a ray
is ``b = x div 8`` and its ray index within its pipeline is ``r = 8 y + b``
(0 to 511). The ray-buffer bank and slice-buffer bank of a ray are
``r mod 2`` and the word address is ``r div 2``.

2.2 Volume, shear and footprint
-------------------------------

The volume has ``N`` slices (``N = last_slice + 1``, 2 to 512) and the image
has ``tiles_x`` by ``tiles_y`` tiles (1 to 8 each). Slice ``k`` is offset by
``k`` times the per-slice shear. The offsets are kept in units of 1/64 voxel:

.. code-block:: text

   px(k) = k * shear_x           shear_x signed, 8 bits, 6 fraction bits
   py(k) = k * shear_y
   ix(k) = px(k) >>> 6           floor
   fx(k) = px(k) & 63            weight, 6 bits
   (iy, fy likewise)

The top forms ``px`` and ``py`` by adding the shear once per slice, starting
at zero in slice 0 of every tile. The footprint of tile (tx, ty) in slice k
is the 65 x 65 voxels with absolute coordinates ``(x0 + c, y0 + r)``,
``c`` and ``r`` 0 to 64, where ``x0 = 64 tx + ix(k)`` and
``y0 = 64 ty + iy(k)``. The volume spans x from 0 to 64 tiles_x - 1, y from 0
to 64 tiles_y - 1 and z from 0 to N - 1, and the memory controller supplies
every footprint voxel outside it as zero.

2.3 Voxel beats
---------------

The memory holds voxel (x, y, z) in bank ``(x + y) mod 8`` (low three bits of
the sum). Bank ``m`` drives lane ``m`` of ``vox_in_data`` (bits
``16 m + 15`` to ``16 m``). The footprint streams in raster order: raster
index ``i = 65 r + c``, eight voxels a beat, so a slice is 529 beats and the
last beat holds voxel 4224 alone. Because 65 is 1 modulo 8, voxel ``i``
travels on lane ``(rot + i) mod 8`` with ``rot = (ix(k) + iy(k)) mod 8``, and
the eight voxels of a beat always lie in eight different lanes. The lanes of
beat 528 that hold no voxel carry zero and are ignored by the top. The top undoes the rotation in an
8 x 8 crossbar: position ``m`` of the unskewed beat is lane
``(rot + m) mod 8``.

2.4 Beams and slots
-------------------

The top realigns the unskewed beats into beams. Beam (row, b), row 0 to 64
and b 0 to 7, is the nine voxels ``c = 8 b`` to ``8 b + 8`` of footprint row
``row``. Lane ``p`` of a beam is the voxel pair
``(v(8 b + p, row), v(8 b + p + 1, row))``. A beam needs the beats that hold
raster indices ``65 row + 8 b`` to ``65 row + 8 b + 8``, and these are
always two consecutive beats, so a two-beat window suffices. A slice is 520
beams in the order row, then b. One beam is issued to all eight partitions
in one cycle; this is a *slot*. A cycle without a slot is a *freeze*: every
stage of every partition that carries slot data holds, ring registers, delay
lines and SRAM read data included, so every distance counted in slots holds.

The slots of a tile are, in order:

.. list-table:: Slots of one tile
   :header-rows: 1

   * - Pass
     - Slots
     - Voxels
     - Sample composited
   * - slice 0 (``beam_first``)
     - 520
     - slice 0
     - none
   * - slice 1 (``beam_second``)
     - 520
     - slice 1
     - sample 0
   * - slice k, 2 to N-1
     - 520
     - slice k
     - sample k-1
   * - flush (``beam_flush``)
     - 520
     - none (zero)
     - sample N-1
   * - tail (``beam_tail``)
     - 64
     - none
     - none, the pipeline empties

In slice 0, ``beam_sample`` is 0. Flush and tail slots carry zero voxels and
the weights of px(N) and py(N). Tail slot t carries row ``t div 8``,
``b = t mod 8`` and ``beam_sample`` N - 1, and a partition uses none of
these fields in tail slots. Slots of row 0 produce no sample. Slot (row, b) with row 1 to 64 produces
the sample of ray (8 b + p, row - 1) in pipeline p. The tail slots carry no
data and only move the samples still in flight to the ray buffer, so every
ray-buffer write of the tile is done before its turnaround begins. A
partition writes the ray buffer for the sample that slot (row, b) produces at
most 56 slots after that slot, counting the eight slots for which its y
gradient waits. The last eight tail slots are spare.

2.5 Tile schedule and throughput
--------------------------------

A frame renders the tiles (tx, ty), tx < tiles_x and ty < tiles_y, in Z-order:
for ``n`` from 0 to 63, ``tx = {n[4], n[2], n[0]}`` and
``ty = {n[5], n[3], n[1]}``, and positions outside the image are skipped. Before the first tile, a
turnaround initialises the rays of the first tile. Between tiles, a
turnaround drains the finished tile and initialises the next. After the last
tile, a turnaround drains it.

.. list-table:: Cycles of one tile at N = 512
   :header-rows: 1

   * - Item
     - Cycles
   * - Slices
     - 512 x 529 = 270,848
   * - Flush and tail
     - 584
   * - Turnaround (pixel drain at two pixels a cycle)
     - about 2,060
   * - Tile total
     - about 273,500
   * - Frame of 64 tiles
     - about 17.5 M (62.8 frames/s)

The bench figure ``slice_cycles`` is the mean number of core cycles per voxel
slice in steady state, counted at the voxel port from the first beat of the
second slice of a tile to the first beat of its last slice, stalls included.
Its bound is 553 cycles (512 plus 8%), which is 60.1 frames/s with the flush,
tail and turnaround. The design
accepts a beat in every cycle of a slice pass, except that while the source
withholds the tile's last beat, ``vox_in_ready`` is high only in every other
cycle, so that beat can wait one cycle. With a source that never stalls it
measures 529.

3 Arithmetic
============

All arithmetic is in integers. ``>>`` truncates toward minus infinity,
``sat(v, lo, hi)`` clamps, and ``lo8(w)`` is the low eight bits.

3.1 Resampling
--------------

With ``a = v(x, row)``, ``b = v(x + 1, row)`` for the upper row (``row`` is
the slot's row minus 1) and ``c``, ``d`` the same for the lower row
(the slot's row):

.. code-block:: text

   h_up  = a * (64 - fx) + b * fx                 22 bits
   h_low = c * (64 - fx) + d * fx
   s     = (h_up * (64 - fy) + h_low * fy) >> 16   12 bits, 0 to 4095

``s(k)`` is the sample of a ray in slice k.

3.2 Slice buffer
----------------

Each word of the slice buffer holds ``{8'b0, s(k-1), s(k-2)}`` for one ray,
``s(k-1)`` in bits 23:12. During slice pass k the ray's word is read, and
``{s(k), s(k-1)}`` is written back. In pass 0 the data read is ignored.

3.3 Gradient
------------

The gradient is taken at sample ``j = k - 1`` with the samples ``s(j)`` of
the ray and of its neighbours:

.. code-block:: text

   gx = s(x + 1, y, j) - s(x - 1, y, j)
   gy = s(x, y + 1, j) - s(x, y - 1, j)
   gz = s(x, y, j + 1) - s(x, y, j - 1)          each -4095 to 4095

A neighbour outside the tile (x or y equal to 0 or 63) or outside the volume
(j equal to 0 or N-1) is replaced by ``sat(2 s - o, 0, 4095)``, where ``s``
is the ray's own sample and ``o`` the opposite neighbour. x neighbours come
over the ring, y neighbours from delay lines of 8 and 16 slots, and z
neighbours from the current resample and the slice buffer.

3.4 Classification
------------------

The classification table has 256 words of ``{A, B, G, R}``, eight bits each,
R in bits 7:0. It is indexed by ``s(j) >> 4``.

3.5 Shading
-----------

The light vector ``L`` and half vector ``H`` are signed 8-bit components
(scale 1/128). ``ka``, ``kd`` and ``ks`` are unsigned 8-bit (scale 1/256).

.. code-block:: text

   n2   = gx*gx + gy*gy + gz*gz                    26 bits
   dL   = gx*Lx + gy*Ly + gz*Lz                    signed
   dH   = gx*Hx + gy*Hy + gz*Hz
   e    = (leading zeros of n2 in 26 bits) & ~1    even, 0 to 24
   m    = ((n2 << e) >> 18) & 255                   64 to 255
   R[m] = floor(32768 / sqrt(m) + 0.5)              table, 2052 to 4096
   D    = 0 if n2 = 0 or dL <= 0
          else min(255, (dL * R[m]) >> (23 - e/2))
   S0   = the same with dH
   S2   = (S0 * S0) >> 8
   S4   = (S2 * S2) >> 8
   S8   = (S4 * S4) >> 8
   lit  = min(255, ka + ((kd * D) >> 8))
   spec = (ks * S8) >> 8
   c'   = min(255, ((c * lit) >> 8) + spec)          for c in R, G, B
   a'   = A

When n2 is 0, D and S0 are 0 and e and m are not used. Otherwise e is even,
0 to 24, and m is 64 to 255.

3.6 Compositing
---------------

A ray-buffer word holds the accumulated colour and opacity at 13 bits each,
the ray's clip slice and its empty bit:

.. list-table:: Ray-buffer word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - R accumulated
   * - 25:13
     - G accumulated
   * - 38:26
     - B accumulated
   * - 51:39
     - A accumulated
   * - 60:52
     - clip slice
   * - 61
     - empty
   * - 63:62
     - zero

Sample ``j`` of a ray is composited when ``empty`` is clear and ``j`` is at
most ``clip``. Front to back:

.. code-block:: text

   t  = 8191 - A
   w  = (t * a') >> 8
   R  = R + ((w * R') >> 8)        G, B likewise
   A  = A + w

No accumulated channel passes 8191, because each colour stays at most the
accumulated opacity. A pixel leaves as ``min(255, (C + 16) >> 5)`` for each
channel C, so an opaque ray (A = 8190 after two samples of alpha 255, where
it stays) leaves alpha 255.

3.7 Depth conversion
--------------------

Each 16-bit depth becomes a clip slice and an empty bit, with ``z0``
unsigned 16-bit and ``zscale`` unsigned 16-bit with 8 fraction bits:

.. code-block:: text

   d     = depth - z0                       signed 17 bits
   empty = d < 0
   clip  = 0                   if d < 0
           min(511, (d * zscale) >> 8)    otherwise

A ray's init word is ``{2'b0, empty, clip, 52'b0}``.

4 Units
=======

4.1 Top
-------

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Function
   * - Voxel input
     - ``vox_in`` capture at the north edge, the 8 x 8 unskew crossbar and the two-beat realignment window
   * - Beam sequencer
     - Z-order tile issue, pass, row and beam counters, shear accumulators, slot broadcast to the partitions
   * - Depth converter
     - ``depth_in`` capture, clip conversion, one init queue per partition
   * - Pixel gather
     - Round-robin collection from the partitions, two pixels a beat on ``pix_out``
   * - Register file and ring node
     - Register ring on ``reg_clk``, request and acknowledge crossing, registers in the core domain
   * - Infrastructure
     - Reset synchronizers, clock-gate and synchronizer wrappers, scan ports

A voxel reaches the resampler of a partition five cycles after the cycle in
which the beat that completes its beam is accepted, if no freeze intervenes:
input register, crossbar and window, slot register, partition input register,
resampler.

The slot register loads only in a slot and holds through a freeze, like
every stage that carries slot data.

4.2 Partition
-------------

.. list-table:: Units of a partition, in data-flow order
   :header-rows: 1

   * - Unit
     - Function
   * - Beam input
     - Input registers
   * - Resampler
     - Bilinear interpolation, with a one-row delay line of eight slots holding the horizontal blend of the row above
   * - Slice buffer
     - Two ``fakeram7_256x32`` banks
   * - Gradient
     - Ring exchange, delay lines of 8 and 16 slots, edge rule
   * - Classifier
     - One ``fakeram7_256x32`` table
   * - Shader
     - Diffuse and specular terms
   * - Compositor
     - Two ``fakeram_256x64`` ray-buffer banks
   * - Turnaround
     - Ray drain to the pixel stream and ray init
   * - Ring interface
     - Registered sample exchange with both neighbours

Each partition has two clocks derived from ``clk`` by clock gates. The slot
clock runs only in cycles that follow a slot and in every cycle of a core
reset, so it freezes the stages that carry slot data and the SRAMs they read,
an SRAM's read data is never lost, and the slot stages still take their
reset. The free clock runs the input registers, the turnaround and the pixel
stream. During a turnaround no slot is issued, so the ray-buffer banks are
then owned by the turnaround.

The read and the write of one slot in one buffer are an odd number of slots
apart, so they always hit different banks. Between the last ray of a pass and
the first ray of the next there are eight slots of row 0, so a read-to-write
distance under nine slots never meets a ray of the other pass.

4.3 Ring
--------

Each partition sends the sample ``s(j)`` that its gradient stage centres on
to both neighbours (``ring_next_out`` to partition p+1, ``ring_prev_out`` to
partition p-1), and ``u_pipe7`` and ``u_pipe0`` close the ring. Every ring
output is driven by a register and every ring input feeds a register, so a
hop is one cycle. In a free-running beam, partitions 1 to 7 receive their
left neighbour one slot after their own sample, and partitions 0 to 6 their
right neighbour likewise. Partition 0's left neighbour (lane 7 of the
previous beam) arrives one slot earlier, and partition 7's right neighbour
(lane 0 of the next beam) one slot later. Each partition therefore reads its
static input ``cfg_pipe_index`` and aligns its ring inputs to the same slot.

4.4 Turnaround
--------------

The top starts a turnaround in every partition with ``tile_start`` and the
flags ``tile_drain`` and ``tile_init``. The partition then handles its rays
in order r = 0 to 511. For each ray it first reads the ray's word, if
draining, and only then writes the ray's init word, if initialising, taken
from the ``tile_init`` stream. A ray's init word is therefore never written
before its drain read. Pixels enter the ``pix_`` stream in ray order, and the
order of an init write and the transfer of its ray's pixel is free.
``tile_busy`` is high from the cycle after ``tile_start`` until the cycle
after the partition's last ray-buffer access of the turnaround. A
partition's turnaround ends once its last ray is read, even while
``pix_out_ready`` is low, as long as no more than five of its pixels wait in
the partition and in the gather's buffer for it. With the gather's pair and
skid registers and the beat offered on ``pix_out``, at most 23 beats of the
tile then remain untaken. The top therefore counts the
frame's pixels rather than waiting on ``tile_busy``, and the next tile's
slots go ahead of those pixels. The top waits for every partition before it
issues the next slot.

Pixels leave in raster order within the tile (x fastest), tiles in Z-order,
two pixels a beat: the gather takes partitions 0 and 1, then 2 and 3, 4 and
5, 6 and 7, then the next ray. Depths arrive in the same order, four a beat,
so a beat feeds partitions 0 to 3 or 4 to 7. ``depth_in`` takes at most one
beat every other cycle, the drain rate of two pixels a cycle. A depth beat
waits at the port until the partitions it feeds have room, so
``depth_in_ready`` follows the drain. The top counts tiles alone, and the
memory controller and the depth source follow the Z-order.

5 Clocks, resets and modes
==========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 909 ps
     - everything but the ring node
   * - ``reg_clk``
     - 4 ns
     - register ring node, asynchronous to ``clk``

Both resets are asynchronous active-low inputs, each synchronised in its own
domain by a two-stage synchronizer, and every control register resets
synchronously. Registers that are read only under a valid flag, such as
sample, colour and pixel data or a table write address, have no reset. From
the end of a reset, every SRAM access and every control output is independent
of the state at power-up. Each reset must be held low for at least two
cycles of its own clock, with that clock running. The partitions receive the
core reset from the top as a synchronous input. ``test_mode`` high bypasses
both reset synchronizers, so that a tester controls the resets directly.

A core reset alone stops the frame, empties every stream and returns every
configuration register to its reset value. The ring node keeps forwarding
bytes and answers every access to this node with the status *not performed*
until the core is out of reset. A register-ring reset alone returns the ring
node to idle and leaves the configuration and the frame alone. From the
third ``clk`` cycle after ``rst_n`` falls until the synchronized reset is
released, ``vox_in_ready``, ``depth_in_ready`` and ``pix_out_valid`` are low,
so no ready and no valid output is high while the logic behind it is in
reset.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
from one tester clock, in phase, with ``scan_en`` and ``test_mode`` high. Scan is full, with mux-D scan flops,
and the clock gates are enabled by ``scan_en`` in test.

6 Floorplan
===========

The partitions stand in two rows of four. The top row holds ``u_pipe0`` to
``u_pipe3`` from west to east in orientation R0. The bottom row holds
``u_pipe4`` to ``u_pipe7`` from east to west in orientation MY, so every ring
pin faces its partner. The channels between partitions and the side margins
are plain routing channels of at most 12 um. A north strip holds the voxel
input, crossbar, sequencer, depth converter and register ring node; a south
strip holds the last stage of the pixel gather and the ``pix_out`` registers.
The bottom row's north edge faces the channel between the rows, which
therefore has cell rows for repeaters. It holds the bottom row's clock
drivers and the buffers of the paths into and out of the partitions beside
it, and no other logic.

Both ring groups stand at the same height on their edges. Each partition's
clock pin is at the centre of its north edge, and the top's clock tree
reaches it early by that partition's insertion delay, taken from its abstract
at each corner, so the registers of both levels share one mean arrival.

In a partition the five macros stand in a row along the south edge, the
ray-buffer banks nearest the compositor, in pairs whose pin edges face each
other across a routing gap. Logic flows from north to south.
