.. ------------------------------------------------------------------
.. R9-vrc-rows.rst        Repeater rows, row clocks, grid and repair
.. ------------------------------------------------------------------

=========================================================
R9 to R11 Repeater Rows, Row Clocks, New Grid and Repair
=========================================================

1 Runs
======

Both runs start from the top's floorplan with the partition views of R6.
R9 ran the floorplan and clock stage of commit fce031d with R8's power grid,
in the main build folder, and was finished by running ``finish.tcl``
directly. R10 ran ``make final-vrc`` at commit fce031d, new grid included,
in a work tree of its own. Six OpenROAD threads placed and built the
clock tree, eight routed and finished. R10 was then signed off in two runs
side by side, ``--only`` every check but the decks with ``-j 5``, and
``--only drc,lvs`` with ``-j 4``. Power, ir and levels ran again with the
partition's own sign-off results in place, which the first run lacked.

2 Changes
=========

- The channel between the partition rows keeps its cell rows. A placement
  blockage keeps the logic in the strips through placement and its first
  legalisation, and the clock stage lifts it. The channel then held 208
  buffers and no other logic (R9 at the clock tree). A soft blockage had
  let 148 flops into it.
- Each partition row has its own clock branch. The bottom row's drivers
  stand one row above its clock pins, fed down the middle channel, where
  R8's stood in the north strip.
- The strip trees were asked for clusters of at most 12 sinks and 30 um.
- R10 only: the top grid of the power study (an M7 pair over each
  partition's supply pin middle, M8 and strip M7 at twice the density, V6
  cuts of every stack at a 0.078 um pitch).

3 Result
========

Timing by stage, setup at SS and hold at FF (final hold at SS in
brackets):

=========================  ================  ================  ================
Stage                      R8                R9                R10
=========================  ================  ================  ================
Clock tree, repaired       +5.3 / +6.0       +30.0 / +6.0      +30.0 / +6.0
Global route, estimate     -86.7 / -87.9     -204.7 / -1.7     -187.2 / -0.1
Global route, repaired     -8.5 / -12.4      -19.9 / +15.0     -32.0 / +15.0
Final, extracted           -148.7 / -34.3    -28.1 / -3.1      -95.4 / -2.9
                                             (-17.1)           (-12.5)
=========================  ================  ================  ================

Both routed with no overflow and no router violation. The register
arrivals at the clock stage, against the top's mean at SS, were -3.9 ps
(north strip), +10.8 ps (south strip), +0.5 to +0.9 ps (top row) and
-9.4 to -10.6 ps (bottom row). R10 has 20,954 cells, 8 of them SLVT.

R10's sign-off:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.095368 ns, beam_voxel[131] to
                     u_pipe4/beam_voxel[3]; 35 of 8708 endpoints miss
                     output_setup/func/SS: -0.014241 ns, u_pipe6/scan_out[3]
                     to scan_out[27]
                     hold/func/SS: -0.012317 ns, scan_in[34] to beam_fy[27]/SI
                     hold/func/FF: -0.001187 ns; 5 of 8704 endpoints miss
   OPEN  clocks      slew/func/TT: 78.439 ps (at most 60),
                     beam_sample[48]/CLK; 10 of 3453 pins over
   OPEN  electrical  slew/func/SS: 271 pins over; worst _16203_/Y 0.5174 ns
                     capacitance/func/SS: 2 pins over; worst 120.4 fF
   PASS  drc (245 of 1222 windows; 374,139 markers in 18 rules that stock
         blocks break too), ir (1.2277% VDD, 1.2509% VSS), lvs, levels,
         routing, crossings, equiv, rtl, gatesim, bench, coverage,
         mutants, placement, grid, macros, sdc, exceptions, constrained

The clocks check's items on port registers passed: the partitions and the
top's port registers now arrive within its window, where R8 had the bottom
row up to 128 ps late.

``scripts/flat_timing.sh`` ran on R6 and R10 in func mode at SS and FF
(shift and TT were not run). The top registers and the partition
registers they feed now arrive within 16.2 ps of each other at SS and
21.3 ps at FF, where R8 had the bottom row 84 to 149 ps late:

.. code-block:: text

   mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew
   func   slow        -162.0      -4.4    -162.0      60.9     -13.3      16.2
   func   fast          78.2      -1.2      78.2      16.4      19.7      21.3

The flat setup miss into ``u_pipe4`` is 67 ps worse than the views give,
on the same input wire. The ring wrap and turn keep at least 307 ps of
setup and 259 ps of hold, and the one set of partition budgets breaks
only at ``pix_ready`` in ``u_pipe0`` and ``u_pipe2`` (-13.3 and -11.1 ps).

.. image:: R10-vrc-final.png

4 Diagnosis
===========

- The bottom row's clock is fixed: its drivers stand beside the pins, and
  the only hold misses left are a few picoseconds on scan inputs and in
  the voxel window.
- Setup and slew still miss on long wires. Global routing estimated them
  100 to 150 ps short at SS, and repair on those estimates left, for
  example, a synthesised inverter in the north strip driving 45 fF to
  ``u_pipe4/beam_voxel[14]`` (417 ps of slew). R9 and R10 differ only in
  the grid, which takes more of M7 over the strips and channels in R10;
  their routed slack differs by 67 ps on the same placement.
- The clock slew misses sit on leaf nets of the strip trees that span up to
  138 um. The builder formed them so (the same spans are in the clock
  stage's database), so the cluster limits given to it did not hold.

5 Next
======

A repair stage on the routed wires' extracted parasitics now stands
between routing and finishing (``flow/vrc/routed_repair.tcl``). Run R11
applies it to R10's routed database. On R10's SPEF it started from -95.2
ps of setup and -12.4 ps of hold, and its repair of 350 cells and 683 nets
reached +5.6 ps and +6.0 ps on the routed and estimated wires before its
detailed route, which ended with no violation after 57 minutes. The run
then stopped at the stage's supply check, which asked the top's grid for
supply pins that it does not have, so its database was not saved. The
check was corrected and R11 was started again at commit daee5c7. It
repaired the same 350 cells and 683 nets, routed them again with no
violation (57 minutes) and finished without a second detailed route,
since the flop on a clock trunk got its leaf buffer in the repair stage.
``signoff run --only slack,electrical,clocks,parasitics,corners,equiv`` on
R11:

=========================  ================  ================
Figure                     R10               R11
=========================  ================  ================
Setup at SS                -95.4 ps, 35 ep.  -35.6 ps, 10 ep.
``scan_out[27]`` at SS     -14.2 ps          -9.4 ps
Hold at SS                 -12.3 ps          +24.5 ps
Hold at FF                 -1.2 ps           +1.9 ps
Slew pins over, SS         271               90
Capacitance pins over      2                 0
Clock slew at TT           78.4 ps           78.5 ps
Cells                      20,954            21,118
=========================  ================  ================

equiv passed on R11. The worst path still ends at a synthesised inverter
in the north strip that drives 46 fF to ``u_pipe4/beam_voxel[15]``; the
repair may resize it but not move it, since only new and resized cells
move and a resized one stays near its place. The remaining slew misses
sit in the pixel gather's capture registers. The wide clock leaves need
splitting after the tree is built. R11's other checks were not run.

.. image:: R11-vrc-final.png
