.. ------------------------------------------------------------------
.. design_review.rst      Plan review findings and their coverage
.. ------------------------------------------------------------------

============================
Theremin-VRC Design Review
============================

1 Review
========

The plan of Theremin-VRC was reviewed against the requirements before any
design work, by reading alone. Concrete cases were worked through the plan
step by step: area and pin counts against the floorplan, timing budgets
across the partition boundary and the corners, the clock and power plans,
and the design's own hazards. A finding is listed only where a failing case
shows it. The first reading gave DR1 to DR13, and a second reading of the
plan gave DR14 to DR17. DR16 is the review of the early-termination change.
Nothing was run for either reading.

A serious finding breaks every frame in normal operation. A moderate one
arises only in a special case (a reset, an opaque ray, a tile edge) or
leaves a budget short. Fixes cite the specification (Theremin-VRC Volume Ray
Caster), Theremin-VRC Ports and Registers and Theremin-VRC Budgets by
section.

The last column names the run that must cover each case. Bench runs are the
top-level testbench's runs, selected by ``+test=NAME``. The table of results
in the README says which of these runs have been made and what they gave.

2 Findings
==========

The findings, their fixes and their coverage are listed in the table below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lane 0's left neighbour is lane 7 of the previous beam and arrives one
       cycle early. Lane 7's right neighbour is lane 0 of the next beam and
       arrives one cycle late. With identical partitions, gx is wrong for two
       rays in every eight.
     - serious
     - Each partition reads its static input ``cfg_pipe_index``, tied in the
       top, and aligns its ring inputs by it (Specification 4.3).
     - ``edges`` (x gradient differs per column, wrap included), model tests
   * - DR2
     - Depths arrive at four a beat and pixels leave at two a cycle. In the
       turnaround, ray 50 of pipeline 0 is initialised near cycle 105 but
       drained near cycle 200, and leaves as zero.
     - serious
     - A ray's init word is written only after its drain read. Depths arrive
       in pixel order and ``depth_in_ready`` follows the drain
       (Specification 4.4).
     - ``backpressure`` (two tiles, slow pixel sink, eager depth source),
       ``workload``
   * - DR3
     - A 9-bit clip slice has 512 codes for 513 outcomes (0 to 512 samples).
       Either slice 0 leaks through a polygon in front of the volume, or
       slice 511 is never composited.
     - serious
     - Sample j is composited when j is at most the clip slice. A depth in
       front of the volume sets the empty bit, bit 61 of the ray-buffer word
       (Specification 3.6, 3.7).
     - ``edges`` (clip 0, 1, 2 and 511, empty rays)
   * - DR4
     - The SRAM model drives ``rd_out`` to X while ``ce_in`` is low. A read
       followed by a two-cycle bubble loads X into the frozen output
       register.
     - serious
     - The slot clock stops every frozen stage together with the SRAMs it
       reads, so read data holds through a freeze (Specification 4.2).
     - ``bubbles`` (one, two and many cycles at every phase of a row), also
       on both netlists (``signoff run`` gatesim)
   * - DR5
     - With a write buffer as the stall policy, a two-cycle bubble shifts the
       8- and 16-slot delay lines and the one-cycle ring hop against each
       other, and samples of the wrong rays are paired.
     - serious
     - A cycle without a slot freezes every stage that carries slot data in
       all eight partitions, ring registers and delay lines included
       (Specification 2.4).
     - ``bubbles``, pixels compared with the model
   * - DR6
     - A top clock tree balanced to the partition clock pins clocks the
       partition registers later by their own insertion delay (about 85 ps).
       Every top-to-partition input then misses hold at FF by about 50 ps.
     - serious
     - The top's tree reaches each partition clock pin early by that
       partition's insertion delay, taken from its abstract at each corner
       (Budgets 5.2).
     - flat timing at every corner, with the skew between top and partition
       registers
   * - DR7
     - With column 64 carried in beams ahead of its rows, voxel (64, 63)
       waits about 500 cycles in the top, far beyond the five-cycle trip from
       the north edge to the resampler.
     - serious
     - The footprint streams in raster order, 529 beats a slice. Because 65
       is 1 modulo 8, eight consecutive raster voxels lie in eight banks, and
       a two-beat window forms row-aligned beams (Specification 2.3, 2.4,
       4.1).
     - ``workload`` (``slice_cycles`` at most 553), an assertion in the RTL
       on the trip, checked in every run
   * - DR8
     - With configuration held in both domains, a core reset alone zeroes the
       core copy of ``zscale`` while the ring side still reads back the
       written value. The next frame is empty although every register reads
       correctly.
     - moderate
     - Configuration registers exist only in the core domain and are reached
       through the crossing. A core reset returns them to their reset values
       (Specification 5, Ports and Registers 4).
     - ``core_reset``, ``ring_reset`` (each in mid-traffic, then read back
       and render)
   * - DR9
     - Rounding a 13-bit channel to 8 bits overflows. Alpha 8191 gives
       (8191 + 16) >> 5 = 256, which wraps to 0, so opaque material leaves
       transparent.
     - moderate
     - Output channels are rounded and saturated at 255 (Specification 3.6).
     - ``edges`` (table entries with alpha 255)
   * - DR10
     - One-sided differences at the tile's outer rays have half the scale of
       central ones, so a sloped surface shows a dark line every 64 pixels.
     - moderate
     - A missing neighbour is replaced by ``sat(2 s - o, 0, 4095)``
       (Specification 3.3).
     - model tests (linear ramp, gradient at x = 0 and 63 equal to the
       interior one), ``edges``
   * - DR11
     - After MY the ring pins of ``u_pipe7`` and ``u_pipe0`` both face the
       west margin a row pitch apart (about 117 um). With the two ring groups
       40 um apart in height the wrap needs about 157 um, beyond the 150 um
       that the plan's budget allowed.
     - moderate
     - Both ring groups stand at the same height. The wrap and the turn run
       one row pitch in the side margins, and the partition budget carries
       the load of about 130 um of wire (Budgets 5.1).
     - flat timing of the wrap and turn in all eight contexts, ``signoff
       run`` timing of the partition
   * - DR12
     - With one feed point a bump, the top grid on the kit's thin M9 drops
       about 2.7% at 1.6 W/mm2, and this die runs near 1.5 W/mm2. That
       exceeds a top share of 2.0%.
     - moderate
     - The 3% is split as 0.5% in a partition and 2.5% at the top. The top is
       fed at the straps under each bump's footprint, with the bumps of each
       rail at most 50 um apart (Budgets 8).
     - ``signoff run`` ir at both levels, with those feeds
   * - DR13
     - The six-pipeline fallback puts 4,096 rays on six pipelines, 683 each
       against 512 ray-buffer words, and x mod 8 leaves two lanes without an
       owner.
     - moderate
     - None. The specification is written for eight pipelines. The fallback
       would need 48 x 64-ray tiles and a new schedule, and is taken only if
       the first synthesis shows that eight do not fit.
     - the cell count of the first synthesis, recorded in runs/
   * - DR14
     - The sequencer had only fx and fy, and neither the bank of a voxel nor
       the integer part of the shear had a source. With a shear of 1.25
       voxels a slice (``shear_x`` = 80), the first voxel of slice 1 could
       arrive on lane 2, 1 or 0 depending on the rounding and bank rule
       assumed, so the crossbar's rotation was undefined.
     - serious
     - Voxel (x, y, z) lies in bank (x + y) mod 8, which drives lane m. The
       offsets accumulate in 1/64 voxel from zero at slice 0 of each tile,
       the footprint starts at (64 tx + ix, 64 ty + iy) and
       rot = (ix + iy) mod 8. The voxel of the example now arrives on lane 1
       (Specification 2.2, 2.3).
     - ``workload`` (``shear_x`` +21, ``shear_y`` -11, so rot changes across
       the slices and iy is negative), model tests
   * - DR15
     - The flush was a tile's last slot pass, and a cycle without a slot
       freezes the pipeline. The samples of row 63 and the y-gradient delay
       line stayed in flight while the turnaround drained the rays and wrote
       the next tile's init words. The next tile's first slots then wrote
       those old samples into the new rays.
     - serious
     - The 520-slot flush is followed by 64 tail slots without data. A
       partition's latency is at most 56 slots, and the turnaround begins
       only after the tail (Specification 2.4, 2.5).
     - ``workload`` (two tiles), ``edges``
   * - DR16
     - The early-termination change stops a ray when its accumulated opacity
       reaches the threshold. At a reset value of zero, 0 >= 0 holds before
       the first sample, so every ray ends at once and the image is blank
       unless software writes the field.
     - serious
     - ``TERM`` is 13 bits on the ray buffer's opacity scale and resets to
       zero, which turns termination off (Ports and Registers 4). The
       change's test runs with the field untouched.
     - ``workload`` and ``edges`` on the changed RTL with ``TERM``
       untouched, pixels equal to the frozen design's, ``registers``
   * - DR17
     - The ring moves a byte a cycle and cannot wait for the core. An access
       during a core reset alone had no defined answer, and a write whose
       request stood across the release could be performed a second time on
       registers that the reset had just cleared.
     - moderate
     - The answer has a fixed place in bytes 8 to 12 of the 13-byte packet,
       with status 0x02 for not performed and 0x03 for timed out. A request
       that stands across a core reset's release is not taken again, and both
       sides of the crossing are idle after either reset (Ports and
       Registers 3).
     - ``core_reset``, ``ring_reset`` (an access in the first cycle after
       each reset ends, and reads with a core reset in mid-access),
       ``registers``, ``ring_chain`` (a second node in front of the block)
