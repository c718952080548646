.. ------------------------------------------------------------------
.. R8-vrc-route.rst       First top route to GDS and sign-off run
.. ------------------------------------------------------------------

==============================================
R8 Top Route to GDS and First Sign-off Run
==============================================

1 Run
=====

``make final-vrc`` at commit b41a42c, from synthesis of the top, with the
partition views of R6: six OpenROAD threads for placement and the clock
stage, eight for routing and finishing. Then ``signoff run
signoff/vrc.toml -j 6`` at commit 4de3960, whose configuration adds the
bump feed points, on the same layout. The own checks ran on the same
databases: ``tests/scan/run.sh`` on both routed netlists,
``scripts/flat_timing.sh``, and the top's LEF and Liberty views from
``flow/lib/abstract.tcl``.

2 Result
========

The top routes on M2 to M7 with no overflow and no DRC violation, and its
GDS holds the eight partitions' GDS. Timing by stage, setup at SS and hold
at FF:

=========================  ============  ============
Stage                      Setup, ps     Hold, ps
=========================  ============  ============
Placement, ideal clock     +36.0         -9.8
Clock tree, after repair   +5.3          +6.0
Global route, estimate     -86.7         -87.9
Global route, repaired     -8.5          -12.4
Final, extracted           -148.7        -34.3
=========================  ============  ============

The clock stage balanced the strips and partitions at the slow corner
within -3 to +8 ps of the mean on placement estimates, and 1,224 hold
buffers were added after it.

The sign-off run passed 21 checks before its drc check, and failed five:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 372 pins over; worst wire6226/A 0.9461 ns
                      (at most 0.32); capacitance/func/SS: 4 pins over,
                      worst _16138_/Y 121.8 fF (at most 92.16)
   FAIL  slack        setup/func/SS: -0.1487 ns, beam_voxel[131] to
                      u_pipe4/beam_voxel[3]; 18 of 8708 endpoints miss
                      hold/func/FF: -0.034331 ns, beam_fx[34] to
                      u_pipe5/beam_fx[4]; 3 of 8704 endpoints miss
   FAIL  crossings    3590 crossings with no [[crossing]] entry
   FAIL  clocks       slew/func/TT: 70.074 ps (at most 60), one gather flop
   FAIL  ir           drop/VDD: 2.8134 % (at most 2.5), 19.7 mV at u_pipe1
                      drop/VSS: 2.7284 % (at most 2.5), 19.1 mV at u_pipe0

The drc check, which ends the run after 71 minutes, failed as well, on
V6.S.1-2-3 (20,098 markers in 245 of 1,222 windows) in the grid's via
stacks from M2 to M7. levels failed because the partition's recorded run
predates the assertion added to the top's RTL, which the partition's bench
compiles, and record has no row for the top yet. The verdict:

.. code-block:: text

   SIGNOFF FAIL vrc (not signed off): 22 passed; failed: crossings, ir,
   drc, slack, clocks, electrical, levels, record

The crossings were then listed in ``signoff/vrc.toml`` (the ring access
handshake and the core-alive level as synchronisers, both reset pins into
their synchronizers, and the held request and read data as qualified);
``signoff run --only crossings`` then passed 7 of 7.

The scan shift check passed all 36 chains of the routed top in 138 s.

.. image:: R8-vrc-final.png

3 Diagnosis
===========

- slack and electrical: every failing path and nearly every slew failure
  ends at a bottom-row partition pin or on a long wire towards one. The
  bottom row's inputs face the row channel, which has no rows, so the last
  inverter before a pin is legalised into a strip and drives up to
  110 um of wire (40 fF, 580 ps at SS) back to the pin.
- hold: the clock drivers of the bottom-row partitions stand in the north
  strip, and the routed wire from ``clock_u_pipe5`` to its pin carries
  49.4 fF, with 562.9 ps of slew and 186.6 ps of delay at FF. The
  partition is clocked about 80 ps after the top register that feeds it,
  where the placement estimate had 41 ps.
- ir: the top grid's M7 straps are 0.544 um wide at a 10.8 um pitch, and
  the drop is worst over the middle of the top-row partitions, farthest
  from the bumps' feed points along M7.
- crossings: the top's configuration had no [[crossing]] entries yet.
- drc: the top grid connects M2 to M7 with add_pdn_connect and no
  ``-cut_pitch``, whose via arrays break the V6 spacing; the partition
  connection from M6 to M7 has one and is clean.

4 Next
======

Rows in the row channel would let repair and the clock stage put drivers
beside the bottom-row pins, with a tree of its own for the channel's
flops. The top grid needs denser or wider M7 and M8 straps over the
partitions, and a cut pitch on its via stacks. None of this has been
run.

5 Flat timing
=============

``scripts/flat_timing.sh`` ran on the two final netlists and their SPEF
files, after a fix that lets it find a ring hop's sender through the
top's repair buffers. Its summary (ps):

.. code-block:: text

   mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew
   func   slow        -199.6       5.9    -199.6      57.6     -14.0     148.7
   func   fast          65.1     -39.5     152.1     -39.5      17.8     162.0
   func   typical       14.1     -17.3      14.1      17.0      29.8     156.2
   shift  slow        3182.6      30.6    4202.4      57.6      39.7     148.7
   shift  fast        3304.2     -39.5    4347.9     -39.5      19.7     162.0

At SS the top row's registers are clocked 0.4 to 17.5 ps after the top
registers that feed them, the bottom row's 83.5 to 148.7 ps after. The
wrap and turn hops keep at least 193 ps of setup and 178 ps of hold, and
the one set of partition budgets breaks only at ``pix_ready`` in three
copies, by up to 14.0 ps.
