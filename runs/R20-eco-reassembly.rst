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

6 Dates in GDS and SPEF
=======================

Finishing an unchanged database gave new GDS and SPEF files (R19),
since KLayout stamps the library and each cell with the time of writing
and OpenROAD writes the date into the SPEF header. The partition's new
files then started the early termination build (31 min) and every
sign-off again. The finishing stage now clears the GDS dates in place
(``flow/lib/gds_untimed.py``, also run by ``eco/vrc_reassemble.sh``)
and leaves the SPEF's ``*DATE`` empty (commit c81d10b). The date script
stopped on an empty file and on a file cut after 100 bytes::

    gds_untimed: bad record of 14 bytes at 90 in .../bad.gds

On a copy of the partition's GDS it changed only date bytes (1,316
bytes in 94 records), as KLayout's own writer does without timestamps.

The new stage ran at both levels (53 s and 2 min 23 s): databases, DEF
and netlists equal R18's, GDS and SPEF new once. With the partition's
checksum file removed, its finishing stage ran a second time, and the
GDS, SPEF, database, DEF and netlist were equal byte for byte to the
first run's.

The new files restarted the early termination build once (``make
eco-rtl eco-vrc_pipe eco-vrc``, 32 min, the same 90 cells, 118 nets and
final slack as in R19) and every check. The top's sign-off was first
started before the partition's, and failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vrc_pipe: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vrc (not signed off): 28 passed; failed: levels

Its power check, without the partition's report, counted 14.36 mW and
recorded it. In order, partition first, every run passed with R18's
figures, and ``runs/signoff.csv`` holds the same rows as before:

=============================================  ========  ===================================================
Run                                            Time      Verdict
=============================================  ========  ===================================================
``signoff run signoff/vrc_pipe.toml``          5.5 min   SIGNOFF PASS vrc_pipe: 27 passed
``signoff run signoff/vrc.toml``               21.1 min  SIGNOFF PASS vrc: 29 passed; power 320.55 mW
``signoff run signoff/vrc_pipe_eco.toml``      6.8 min   SIGNOFF PASS vrc_pipe_eco: 28 passed
``signoff run signoff/vrc_eco.toml``           21.4 min  SIGNOFF PASS vrc_eco: 30 passed, frozen 8 of 8
``make flat-timing``                           8.0 min   FLAT PASS, setup +21.1 ps SS, hold +3.3 ps FF
``make targets-vrc_pipe targets-vrc``          --        all PASS, facing registers 40.4 ps at SS
``make scan-shift``                            --        4 of 4 and 36 of 36 chains
``make fourstate``                             --        2 of 2
``make views``                                 1.2 min   both levels' views written, SPEF date empty
=============================================  ========  ===================================================

7 Open
======

Nothing stands in ``signoff/pending``. The facing registers' 5.1 ps to
their target and the other weaknesses of the README are unchanged.
