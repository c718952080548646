.. ------------------------------------------------------------------
.. R7-vrc-clock.rst       Top clock trunk and first global route
.. ------------------------------------------------------------------

==========================================
R7 Top Clock Trunk and First Global Route
==========================================

1 Run
=====

``make cts-vrc`` and ``make route-vrc`` at commit f45b846, with the
partition views of R6, six OpenROAD threads for the clock stage and eight
for routing. The routing run was stopped in its hold repair, once the
global route had shown the cause below.

2 Clock tree
============

Built over the whole die by the tree builder, the top's tree reached the
south strip through one long wire, and one buffer drove a top-row and a
bottom-row partition pin. The registers' mean arrivals at the slow corner
then lay far apart.

==========================  ===============  ===============
Registers                   Builder's tree   Trunk, balanced
==========================  ===============  ===============
North strip flops           310.5 ps         454.0 ps
South strip flops           376.9 ps         443.5 ps
Top-row partitions          368 ps           448 to 449 ps
Bottom-row partitions       446 ps           442 to 443 ps
==========================  ===============  ===============

The clock stage (``flow/vrc/cts.tcl``) now lays out the trunk itself: a
root buffer at the clock pin, a tree for each strip that the builder makes
with ``-clk_nets``, and a small tree of drivers in the north strip, one
above each partition pin. It then inserts buffers ahead of each early
branch, legalising after each, until all branches meet the latest at the
slow corner. The partitions count with the midpoint of the clock-tree
paths in their views. 20 buffers were needed, and the stage ended at
-12.1 ps setup and +6.0 ps hold after repair.

Two earlier attempts failed. The builder alone gave a skew of 373 ps
among the top's flops. Balancing buffers placed beside the pin of a
bottom-row partition were legalised 110 um away, into a strip.

3 Global route
==============

Global routing ended without overflow. On its parasitics the worst paths
ran from the configuration registers of the bottom row to the partitions
``u_pipe4`` to ``u_pipe7``:

.. code-block:: text

   wire6536/Y (BUFx16f)        106.2 fF   605.4
   u_pipe4/cfg_half[15]       2602.6 ps slew  864.4  1469.8
   slack (VIOLATED)                                 -267.0

One register drives each bit into all four partitions of the row, whose
pins face the row channel. The net runs about 440 um along that channel,
which holds no rows, so repair cannot place a repeater on it. The
configuration changes only between frames (Interface 4), so commit
b41a42c gives its paths into the partitions four cycles, with an
assertion in the top's RTL that it changes only outside frames and at
least four cycles before a start. A scratch copy whose register file
applied writes during a frame failed that assertion in the registers run.

4 Not run
=========

Detailed routing, finishing and sign-off were not run on this database.
