.. ------------------------------------------------------------------
.. R24-flat-shift-gates.rst  Shift paths behind the clock gates
.. ------------------------------------------------------------------

=====================================================
R24 Flat Timing of the Shift Paths behind Clock Gates
=====================================================

1 Cause
=======

The shift mode file holds ``scan_en`` at 1 on its port by case
analysis, and the constant reaches the SE pins of the partitions'
three integrated clock gates (``u_slot_gate``, ``u_ray_gate`` and
``u_table_gate``, ICGx2). With SE or ENA held at 1, OpenSTA passes no
rising edge through such a gate, so the registers that it clocks are
left untimed without a warning about the clock. ``signoff`` times them
in its own shift mode, and the flow's SDC leaves ``scan_en`` free, so
the flow's hold repair saw their shift paths; only the project's own
flat timing script used the mode file's constant as it stands.

A session on the routed partition's netlist alone
(``build/vrc_pipe/6_final.v`` without parasitics, mode file
``constraints/vrc_pipe.shift.sdc``, SS, scratch script not kept) showed the gap with ``check_setup -verbose``::

    Warning: There are 5917 unconstrained endpoints.

Of these, 3,085 are scan inputs (SI) of the partition's 3,497
registers (953 in ``u_shader``, 752 in ``u_compositor``, 528 in
``u_gradient``, 374 in ``u_resampler``, 116 in ``u_beam_input``, 92 in
``u_classifier``, 25 in ``u_slice_buffer``, 6 in ``u_turnaround``); the
others are 2,738 D pins, 68 SRAM inputs and 26 output ports (the ring
outputs and two ``scan_out`` bits). In functional mode the same session
had no unconstrained endpoint. With the fix below the same session had
none in shift either. So flat timing's shift sessions up to R23 timed
the top's registers and only those of each copy outside the gates'
reach, and their ring hops stood as dashes: their shift figures did not
cover the chains inside the partitions.

2 Fix
=====

``scripts/flat_timing.tcl`` (commit 471c794), in shift only, follows
``scan_en`` from its port through the buffers and inverters of its tree
to the leaf loads, removes the port's case analysis, and sets each load
other than a clock gate's SE pin to the value that the port's 1 gives
it. The 24 gates' SE pins stay free, so their clocks pass and the
gates' SE pins are timed as data from the port. The session stops if
the tree reaches other than three gate pins in each copy. Every session
then runs ``check_setup -verbose -no_clock -unconstrained_endpoints``
and fails on any unclocked or unconstrained endpoint; an unparsed line
of that report stops the session. The loads are listed in section 1 of
each shift report::

    no clock         0              -
    untimed          0              -

      scan_en held at 1 on its leaf loads, not its port; clock gate SE pins left free:
        SDFHx1_ASAP7_75t_L/SE         31389 held
        ICGx2_ASAP7_75t_L/SE             24 free

The stop on a gate count other than three a copy has not been seen to
fail on a bad input; every session of R24 found 24 gate pins.

A scratch copy of the script that keeps the port's constant (the two
lines that move it removed) failed its shift session at FF as it should::

    untimed      47336              scan_out[0]
    FLAT FAIL
      unconstrained endpoints                  47336, first at scan_out[0]

3 Results
=========

``make flat-timing`` and ``make flat-timing-eco`` ran again at commit
471c794 on R22's build folder with R23's ECO build, 2 threads a session.
Functional figures are unchanged. Shift figures against the earlier
script, on the same databases:

==============================  ==========  ==========
Shift figure (ps)               up to R23   R24
==============================  ==========  ==========
Setup at SS, whole design       +3226.2     +2663.4
Hold at SS, whole design        +29.1       +29.1
Hold at FF, whole design        +6.4        +3.3
Boundary setup at SS            +4332.9     +2663.4
Boundary hold at FF             +27.1       +27.1
Ring wrap and turn, hold at FF  not timed   +122.3
Untimed endpoints               not read    0
==============================  ==========  ==========

The worst shift setup path is now ``scan_en`` to ``u_pipe4``'s ray
gate SE pin at 10 ns; the worst shift hold at FF is the class table's
write data into its SRAM in ``u_pipe0``, the same path as the worst
functional hold, which rests on the SRAM's typical-only view and is an
estimate. The table of ``make flat-timing``::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          21.1      29.1     153.2      70.1       9.9      27.4   127  FLAT PASS
    func   fast         151.0       3.3     374.6      27.1      14.9       9.0   118  FLAT PASS
    func   typical      113.6      16.8     292.3      42.6      23.0      11.2   130  FLAT PASS
    shift  slow        2663.4      29.1    2663.4      70.1      32.0      27.4   107  FLAT PASS
    shift  fast        3337.2       3.3    3417.0      27.1      14.9       9.0   121  FLAT PASS

and of ``make flat-timing-eco``::

    func   slow          21.1      28.0     153.9      70.1       8.9      26.7   135  FLAT PASS
    func   fast         149.6       3.7     375.9      27.1      11.8       9.2   110  FLAT PASS
    func   typical      113.2      15.9     292.6      42.7      18.9      10.7   138  FLAT PASS
    shift  slow        2663.2      28.0    2663.2      70.1      28.0      26.7   135  FLAT PASS
    shift  fast        3337.0       3.7    3417.2      27.1      11.8       9.2   114  FLAT PASS

No layout, netlist or constraint file changed, and no sign-off was run
again for this change, since ``signoff`` had timed these paths before.

``make handoff`` at commit 9278331 then wrote the package again: of
its 51 files only the two flat timing reports differ from R23's. Its
checksums are committed as ``runs/R24-handoff.sha256``.

4 Hold reading of the early termination script
==============================================

R23 found that the early termination script's own session read the
threshold ports' hold 1.8 ps more optimistic than a new session on the
same database and SPEF, and did not find why. The port budgets of
``constraints/vrc_pipe.sdc`` count from a reference register that the
SDC picks, when it is read, as the one whose clock arrival lies
nearest the mean at every corner. The script and the flow's finishing
stage read the SDC before any parasitics, so each picks its register on
arrivals without wires, and each on a different netlist (the frozen
partition, the changed one). Read in OpenROAD on the changed
partition's ``6_final.odb`` and ``6_final.spef`` (scratch scripts, not
kept), the picks and the worst hold from ``cfg_term_threshold`` at FF:

============================================  =========================  ========
Reference register                            picked by                  hold
============================================  =========================  ========
``u_compositor.colour30[1]``                  SDC before SPEF, frozen    +6.90 ps
``sample_index16[2]``                         SDC before SPEF, changed   +5.10 ps
``u_shader.light_low[0][39]``                 SPEF before SDC, frozen    +7.99 ps
``u_shader.light_term[0][54]``                SPEF before SDC, changed   +7.93 ps
============================================  =========================  ========

The first two differ by 1.80 ps, the difference that R23 saw between
the script and the finishing stage. The last two, picked on extracted
arrivals, agree to 0.1 ps on the threshold ports and on the worst
output paths, and sign-off's +8.0 ps for the new paths in R23 matches
them. A change of the script that reads the frozen SPEF before the SDC
was written (commit 730c386) and reverted (commit 859d8b1) unrun, since
building and signing off the ECO again did not fit in the session's
time; the script stays as R23 built it, with its 6 ps margin and the
slack gate on the finishing stage. Every routed stage of the flow also
reads the SDC before its parasitics, so the flow's own port path
slacks may differ from sign-off's by a few ps; sign-off's figures are
the ones that the README gives.
