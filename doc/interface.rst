.. ------------------------------------------------------------------
.. interface.rst          Ports, registers and register ring
.. ------------------------------------------------------------------

==================================
Theremin-VRC Ports and Registers
==================================

1 Top ports
===========

The top (``vrc``) has the ports in the table below. Budgets are fractions of
the period of the port's clock and count from the mean clock arrival at the
registers.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - core
     - north
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - active low
   * - ``vox_in_valid``, ``vox_in_data``
     - in
     - 1, 128
     - ``clk``
     - north
     - input 65%
   * - ``vox_in_ready``
     - out
     - 1
     - ``clk``
     - north
     - output 65%
   * - ``depth_in_valid``, ``depth_in_data``
     - in
     - 1, 64
     - ``clk``
     - west
     - input 40%
   * - ``depth_in_ready``
     - out
     - 1
     - ``clk``
     - west
     - output 40%
   * - ``pix_out_valid``, ``pix_out_data``
     - out
     - 1, 64
     - ``clk``
     - south
     - output 45%
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk``
     - south
     - input 45%
   * - ``reg_clk``
     - in
     - 1
     - register
     - west
     -
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - active low
   * - ``reg_in``
     - in
     - 8
     - ``reg_clk``
     - west
     - input 50%
   * - ``reg_out``
     - out
     - 8
     - ``reg_clk``
     - west
     - output 50%
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - shift
     - north
     - static in ``func``
   * - ``scan_in``
     - in
     - 36
     - shift
     - north
     - input 50% at 100 MHz
   * - ``scan_out``
     - out
     - 36
     - shift
     - north
     - output 50% at 100 MHz

``vox_in_data`` holds eight voxels, lane m in bits ``16 m + 15`` to
``16 m``. ``depth_in_data`` holds four depths in pixel order, the first in
bits 15:0. ``pix_out_data`` holds two pixels, the even x in bits 31:0 and the
odd x in bits 63:32, each ``{A, B, G, R}`` with R in the low byte.
Scan chains 0 to 31 are chains 0 to 3 of ``u_pipe0`` to ``u_pipe7`` in
order, and chains 32 to 35 are the top's own. Chains 32 to 34 run on
``clk`` and chain 35 on ``reg_clk``. Every stage of a chain inverts, since
the kit's scan flops have only an inverted output. In functional operation
nothing outside uses the chains, so their ports carry 10% of the period
outside instead of the 50% of shift.

2 Partition ports
=================

The partition (``vrc_pipe``) has the ports below. The partition budget
(Theremin-VRC Budgets, section 5) sets 60% of the period outside the
partition on every input and output, so every input feeds a register and
every output is driven by one, with at most a gate between.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock, synchronous active-low reset
   * - ``beam_valid``
     - in
     - 1
     - north
     - a slot in this cycle
   * - ``beam_voxel``
     - in
     - 32
     - north
     - lane voxel in 15:0, its x + 1 neighbour in 31:16
   * - ``beam_fx``, ``beam_fy``
     - in
     - 6, 6
     - north
     - slice weights
   * - ``beam_row``, ``beam_b``
     - in
     - 7, 3
     - north
     - footprint row 0 to 64, beam number
   * - ``beam_first``, ``beam_second``, ``beam_flush``, ``beam_tail``
     - in
     - 1 each
     - north
     - pass of the slot, at most one set
   * - ``beam_sample``
     - in
     - 9
     - north
     - index j of the sample composited in this pass
   * - ``tile_start``, ``tile_drain``, ``tile_init``
     - in
     - 1 each
     - north
     - turnaround start pulse and its flags
   * - ``tile_init_valid``, ``tile_init_clip``, ``tile_init_empty``
     - in
     - 1, 9, 1
     - north
     - init stream, rays in order
   * - ``tile_init_ready``
     - out
     - 1
     - north
     - init stream ready
   * - ``tile_busy``
     - out
     - 1
     - north
     - turnaround under way
   * - ``cfg_pipe_index``
     - in
     - 3
     - north
     - static partition number
   * - ``cfg_light``, ``cfg_half``
     - in
     - 24, 24
     - north
     - ``{z, y, x}`` signed bytes
   * - ``cfg_shade``
     - in
     - 24
     - north
     - ``{ks, kd, ka}``
   * - ``cfg_term_threshold``
     - in
     - 13
     - north
     - reserved opacity threshold
   * - ``cfg_table_we``, ``cfg_table_addr``, ``cfg_table_data``
     - in
     - 1, 8, 32
     - north
     - classification table write
   * - ``pix_valid``, ``pix_data``
     - out
     - 1, 32
     - south
     - pixel stream to the gather
   * - ``pix_ready``
     - in
     - 1
     - south
     - pixel stream ready
   * - ``ring_prev_in``, ``ring_prev_out``
     - in, out
     - 12, 12
     - west
     - samples from and to partition p - 1
   * - ``ring_next_in``, ``ring_next_out``
     - in, out
     - 12, 12
     - east
     - samples from and to partition p + 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - scan chains

The ``cfg_`` inputs other than the table write are held by the top for a
whole frame, and table writes are issued only while no frame runs. On the
``tile_init`` stream each side counts a transfer only in a cycle in which
valid and ready are both high, and valid may fall without a transfer. The top
presents an init word at most every other cycle, and a partition keeps
``tile_init_ready`` high while it has room. ``rst_n`` is registered once
inside the partition, so the partition takes no transfer in the first cycle
in which ``rst_n`` is high, and its outputs reach their reset values two
cycles after ``rst_n`` falls.

3 Register ring
===============

3.1 Bytes and packets
---------------------

The ring carries one byte per ``reg_clk`` cycle. The node registers
``reg_in`` in an input register and drives ``reg_out`` from an output
register, so a byte on ``reg_in`` in cycle n is on ``reg_out`` in cycle
n + 2. Below, a byte has arrived when it is in the input register. A byte
with bit 7 clear between packets is idle and is forwarded unchanged. A byte
with bit 7 set between packets starts a 13-byte packet. The master leaves at
least one idle byte between packets. After its own reset the node takes no
header until it has received 13 bytes in a row with bit 7 clear after the
reset ends, so it never starts inside a packet. While in reset the node
drives idle bytes.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header ``{1, op[1:0], hops[4:0]}``: op 1 read, op 2 write
   * - 1
     - register address
   * - 2 to 5
     - write data, least significant byte first
   * - 6, 7
     - gap
   * - 8 to 11
     - read data, least significant byte first
   * - 12
     - status

Every node decrements the hop count of each header it passes on, 0 wrapping
to 31, so that no later node of a ring of up to 32 nodes sees a count of zero
for a packet that one node has taken. A node that receives a header with
``hops`` not zero forwards the packet with ``hops`` less one and leaves the
rest alone. The node that receives ``hops`` equal to zero is addressed: it
forwards the header with ``hops`` 31, and replaces bytes 8 to 12 with its read data (zero for a write or a failed
access) and its status. The master sends zero in bytes 8 to 12. A packet with
op 0 or 3 is an ordinary packet: its hops are decremented on the way, and the
addressed node performs nothing and answers zero data with status *not
performed*.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - no node took the packet
   * - 0x01
     - done
   * - 0x02
     - not performed: the core is in reset, or the previous access has not finished
   * - 0x03
     - timed out: the core reset during the access; a write took effect at most once

3.2 Crossing
------------

An addressed access that can be performed raises a request level toward the
core domain on the edge at which byte 5 arrives, with the address, op and
write data held stable. The core performs the access once on the request's
rising edge and raises an acknowledge level with the read data held stable.
The read data has no reset, so a core reset that clears the acknowledge while
its synchronizer still shows it leaves the data of the read in place.
If the acknowledge, after its synchronizer, is seen while byte 8 is in the
input register, the status is *done*. Otherwise the request is withdrawn and
the status is *timed out*. The two gap bytes give the core two ``reg_clk``
periods (8 ns) for its synchronizer, the access and the acknowledge, so
without a core reset every access that can be performed answers *done*. The request is withdrawn
after the acknowledge, and a new request is raised only once the acknowledge
has fallen. A core reset leaves the core side idle and does not take a
request that stands across its release as a new one, so a write never
repeats. A write whose byte 5 arrived before a register-ring reset may take
effect once, and its packet returns without an answer. In a ring of several
nodes, a ring reset of one node alone is applied only while the ring carries
idle bytes, or together with every other node's ring reset.

4 Registers
===========

Registers are 32 bits wide and exist only in the core domain. A read returns
the value in use. Addresses not listed read zero and ignore writes, with
status *done*, and so do bits not listed.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``CONTROL``
     - 0 start
     - 0
     - write 1 starts a frame when idle; reads 0
   * - 0x01
     - ``STATUS``
     - 0 busy, 1 dropped
     - 0
     - busy reads only; dropped is sticky, write 1 clears
   * - 0x02
     - ``VOLUME``
     - 8:0 last_slice, 18:16 tiles_x - 1, 22:20 tiles_y - 1
     - 0x0077_01FF
     - read and write
   * - 0x03
     - ``SHEAR``
     - 7:0 shear_x, 15:8 shear_y
     - 0
     - read and write
   * - 0x04
     - ``DEPTH``
     - 15:0 z0, 31:16 zscale
     - 0x0100_0000
     - read and write
   * - 0x05
     - ``LIGHT``
     - 7:0 x, 15:8 y, 23:16 z
     - 0x007F_0000
     - read and write
   * - 0x06
     - ``HALF``
     - 7:0 x, 15:8 y, 23:16 z
     - 0x007F_0000
     - read and write
   * - 0x07
     - ``SHADE``
     - 7:0 ka, 15:8 kd, 23:16 ks
     - 0x0040_C040
     - read and write
   * - 0x08
     - ``TERM``
     - 12:0 term_threshold
     - 0
     - read and write; reserved, zero turns termination off
   * - 0x09
     - ``TABLE_INDEX``
     - 7:0 index
     - 0
     - read and write
   * - 0x0A
     - ``TABLE_DATA``
     - 31:0 ``{A, B, G, R}``
     - none
     - write stores the entry at ``TABLE_INDEX`` in every partition and adds one to the index; reads 0

``VOLUME`` reads back as written, and a ``last_slice`` of 0 is used as 1.
``busy`` is set by a start and clears within four ``clk`` cycles after the
last pixel beat of the frame has been transferred on ``pix_out``. ``TABLE_INDEX`` wraps from 0xFF to 0. The classification table is not reset.
It keeps its entries across a reset of either domain, except an entry whose
``TABLE_DATA`` write a core reset interrupts. Table entries have no reset value. A sample of any
ray, composited or not, must reach only entries written since power-up,
otherwise the pixels are undefined. Writes to ``VOLUME`` to ``TERM``,
``TABLE_INDEX`` and ``TABLE_DATA``, and a start, while a frame is running are
not applied, set ``dropped`` and still answer *done*.

5 Where requests meet
=====================

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Slot read and write of one buffer in one cycle
     - They hit different banks by the odd read-to-write distance
   * - Turnaround read and write of one ray
     - The drain read comes first, then the init write
   * - Table write during a frame
     - Not applied, ``dropped`` set
   * - Configuration write during a frame
     - Not applied, ``dropped`` set; the frame keeps its values
   * - Start while busy
     - Ignored, ``dropped`` set
   * - Depth beat ahead of its drain
     - Held at the port (``depth_in_ready`` low) until the partitions it feeds have room
   * - Voxel beat during a turnaround, flush or tail
     - Held at the port (``vox_in_ready`` low)
   * - Voxel or depth beat while no frame runs
     - Held at the port (ready low) until a start; depths are converted with the ``DEPTH`` value of the frame they belong to
   * - Access whose byte 5 arrives while the core reset asserts
     - *not performed* when byte 5 arrives four ``reg_clk`` cycles or more after ``rst_n`` falls; earlier, *not performed* or *timed out*
   * - Access after a core reset
     - Performed when its byte 5 arrives more than three ``reg_clk`` cycles after ``rst_n`` rises. Earlier, any status, with its meaning in section 3.1
   * - Core reset in mid-transfer
     - The frame stops, the streams empty, ready and valid outputs go low, registers return to reset values
   * - Register-ring reset in mid-packet
     - The node returns to idle and forwards every byte unchanged until it has received 13 bytes in a row with bit 7 clear; the configuration stays
   * - Packet for another node
     - Forwarded with hops less one, two cycles later
