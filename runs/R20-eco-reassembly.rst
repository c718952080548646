.. ------------------------------------------------------------------
.. R20-eco-reassembly.rst  ECO top rebuilt from DEF, frozen check runs
.. ------------------------------------------------------------------

==========================================================
R20 Early Termination Top Rebuilt from the Frozen DEF
==========================================================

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

4 Open
======

Nothing stands in ``signoff/pending``. The facing registers' 5.1 ps to
their target and the other weaknesses of the README are unchanged. The
partition, the frozen top and the own checks were not run again in R20,
as no input of theirs changed.
