.. ------------------------------------------------------------------
.. R20-eco-reassembly.rst  ECO top from DEF, slot register hold
.. ------------------------------------------------------------------

==============================================================
R20 Early Termination Top from the Frozen DEF, Slot Hold Check
==============================================================

1 Cause
=======

Until R19 the early termination top was a byte copy of the frozen top's
database, since the change leaves the partition's abstract as it was.
Sign-off's frozen check compares the final database with the start one
and refused to run on two equal files::

    OPEN  frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Its report gave the same content hash for ``build/eco/vrc/6_final.odb``
and ``build/vrc/6_final.odb``. The copy never read the changed
partition's abstract, so the database did not stand for a reassembly
either.

2 Fix
=====

``make eco-vrc`` now builds the top's database in OpenROAD
(``eco/vrc_reassemble.tcl``): it reads the technology, the cell LEFs and
the changed partition's abstract (``build/eco/vrc_pipe/views``), then
the frozen top's DEF, and writes the database and the DEF again.
``eco/vrc_reassemble.sh`` still refuses a changed abstract or a patch
outside the partition's RTL, copies the SPEF and netlist, and now
compares the DEF written back, the SPEF and the netlist with the frozen
top's byte for byte. The GDS is merged from that DEF as before. The
database is 126.1 MB against the frozen 154.7 MB, as the DEF holds
no routing guides or pin access data.

The run took 16 s::

    vrc_reassemble: DEF, SPEF and netlist equal the frozen top's
    reassembled top in build/eco/vrc with build/eco/vrc_pipe/6_final.gds

A scratch copy of the project, whose frozen DEF had one extra space in
its ``COMPONENTS`` line, made the script stop as it should::

    vrc_reassemble: build/eco/vrc/6_final.def differs from build/vrc/6_final.def

3 Sign-off
==========

``signoff run signoff/vrc_eco.toml --only frozen`` (own output folder)
passed first, 8 of 8 items, in 61 s, with the note that nothing fails
under the pending row. The row ``vrc_eco:frozen`` was removed from
``signoff/pending``, which now lists nothing, and the full run followed
(``-j 11 --record``, 17.0 min, scripts of commit 142e86c)::

    PASS  frozen       8 of 8 items passed, 85 s
    PASS  drc          3 of 3 items passed, 1014 s
    SIGNOFF PASS vrc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures equal R19's (setup +23.4 ps at SS, hold +6.4 ps at FF,
power 320.81 mW on the workload, 17,844 timed endpoints), and
``--record`` wrote the same rows to ``runs/signoff.csv``. Paths through
the SRAMs rest on their typical-only views, so those slacks are
estimates.

The mutants check drew survivor 112 (the beam registers' slot enable
stuck at 1, control logic) and survivor 29 (an address constant of the
classifier's table write), and passed its bars.

4 Slot register hold
====================

The top's mutants 111 and 112 stick the slot register's load enable
(``slot_issue`` in the beam sequencer) at 1, so that register loads in
every freeze too. The partitions take its fields only through stages on
the slot clock, so no port of the top shows it, and both survive every
draw. A bench of the same top around the top-level testbench reads the
register by its hierarchical names. It cannot serve as an extra bench
of sign-off: built by hand with the mutants check's own design file
(``build/signoff/vrc/mutants/mutated.v``), in which the design is
flattened and the sequencer's scope is gone, it stops with::

    %Error: tests/slot_hold/vrc_slot_hold_tb.sv:31:35: Can't find definition
      of 'u_beam_sequencer' in dotted scope/variable: 'u_bench.dut.u_beam_sequencer'

It therefore runs as a check of the project's own, ``make slot-hold``
(``tests/slot_hold``, in ``make ci`` and ``make signoff``), on the RTL
in Verilator. In every cycle after reset without a slot, the six field
registers and the four pass flags must keep their value at the next
edge, and ``beam_valid`` must follow the slot of the cycle before. The
specification's section 4.1 now states the rule.

======================  ==============  =============  =======================
Run                     Freeze cycles   Slot cycles    Copy with enable at 1
======================  ==============  =============  =======================
``+test=bubbles``       11,562          2,144          fails at 139 ns
``+test=backpressure``  41,282          21,968         fails at 139 ns
======================  ==============  =============  =======================

The build takes 33 s and both runs under a second. The copy with the
enable stuck at 1 failed both runs::

    FAIL bubbles: BENCH FAIL: slot register changed in a freeze at 139000: beam_sample
    SLOT HOLD FAIL: 2 of 2 runs failed

In sign-off the two mutants stay survivors, which the bars allow
(18 of 20 in control logic).

5 Both levels again
===================

After the specification's new sentence (commit 90656c4), both levels'
sign-off ran again on R18's databases, with ``-j 11 --record``, and
wrote the same rows to ``runs/signoff.csv``:

=========================================  ========  ============================================================
Run                                        Time      Verdict
=========================================  ========  ============================================================
``signoff run signoff/vrc.toml``           20.0 min  SIGNOFF PASS vrc: 29 passed; setup +23.4 ps, hold +6.4 ps,
                                                     power 320.55 mW
``signoff run signoff/vrc_pipe.toml``      6.5 min   SIGNOFF PASS vrc_pipe: 27 passed; setup +21.1 ps, hold +3.7 ps
=========================================  ========  ============================================================

The top's mutants check drew survivors 111 and 112 again, the two
mutants that ``make slot-hold`` catches.

6 Open
======

Nothing stands in ``signoff/pending``. The facing registers' 5.1 ps to
their target and the other weaknesses of the README are unchanged. The
flat timing, targets, scan shift and four-state checks were not run
again in R20, as no input of theirs changed.
