.. ------------------------------------------------------------------
.. R6-vrc_pipe-route.rst  Partition routed on its final outline
.. ------------------------------------------------------------------

=================================================
R6 Partition Route on the Final Outline
=================================================

1 Run
=====

``make final-vrc_pipe`` with eight OpenROAD threads from synthesis, then
``signoff run signoff/vrc_pipe.toml -j 6`` and the same run again with
``--record``. The outline is that of R4 (101.25 x 106.11 um), sized with the
scan flops at 51.94% utilisation. Two changes since R5 go into it. The
pixel output buffers that ``buffer_ports`` adds get six free sites on
either side (``pad_output_buffers`` in ``flow/lib/repair.tcl``), set before
every legalisation of the clock-tree, routing and finishing stages. The
partition's timing views of a finished database are written from its
extracted SPEF instead of placement estimates.

2 Result
========

Routing on M2 to M6 ends with no overflow and no DRC violation, and the
finishing stage needed no clock ECO. Timing by stage, setup at SS and hold
at FF:

=========================  ============  ============
Stage                      Setup, ps     Hold, ps
=========================  ============  ============
Placement, ideal clock     -37.5         -9.7
Clock tree, before repair  -49.1         -37.1
Clock tree, after repair   +5.7          +6.0
Global route, repaired     -1.2          +15.0
Final, extracted           +21.1         +3.7
=========================  ============  ============

The sign-off run passed every check that applies. Its only failures were
the pending rows of gatesim and ir, under which nothing failed any more;
they were removed before the recorded run.

.. code-block:: text

   setup_slack_ns   0.021072     hold_slack_ns    0.00366
   clock_latency_ns 0.206275     clock_skew_ns    0.042071
   ir_drop_pct      0.434        power_mw         38.27
   placed_cells     25260        utilisation_pct  61.5
   drc_violations   0            router_violations 0
   SIGNOFF FAIL vrc_pipe (not signed off): 25 passed; failed: gatesim, ir;
   open: record

The recorded run that followed, with those rows removed, ended in
``SIGNOFF PASS vrc_pipe: 27 passed`` in 19 min 43 s, and wrote the
partition's figures to ``runs/signoff.csv``.

The IR drop fell from 0.72% to 0.43% with the padded output buffers, so
the partition now meets its 0.5% share. Gate simulation passes from three
random starts and from all ones since the reset-pin guard.

.. image:: R6-vrc_pipe-final.png

3 Notes
=======

- Hold at FF is +3.7 ps, below the 6 ps that flat timing may take from a
  partition (Budgets 5.2), so the flat run decides whether it holds in all
  eight contexts.
- Timing repair added 953 hold buffers after the tree and 1,326 after
  global routing, where hold is mended to 15 ps against the extraction's
  larger wire delay at the SRAM inputs.
- The clock insertion delay is 206 ps at SS, so the top's tree must reach
  each partition pin that much early.
- The paths through the SRAMs rest on their typical-only views, derated by
  10%, and are estimates.
- After the RTL freeze at commit b41a42c, which added an assertion to the
  top's RTL that the partition's bench compiles, the same layout passed a
  whole run again at commit fd432a5: ``SIGNOFF PASS vrc_pipe: 28 passed``,
  record included, in 11 min 4 s with 12 jobs.
