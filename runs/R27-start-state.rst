.. ------------------------------------------------------------------
.. R27-start-state.rst     Start state check of RAM accesses
.. ------------------------------------------------------------------

===============================
R27 Start State of RAM Accesses
===============================

1 The classifier's unreset flag
===============================

The four-state check of R26 sends no voxel after reset, so it sees a
read flag of the classifier's delay line left unreset only at stage 24,
whose flag drives the class table's chip enable. A flag left unreset at
stages 17 to 23 reaches the enable only once slots shift it there, and
that case of the top's classifier mutant rested on reasoning.

The mutant's stage was read from the mutant build of the early
termination top's sign-off in R26's ``make signoff`` at commit 4d176e8
(``mutants/mutated.v``). Mutant 29 inverts bit 4 of the address of one
reset write into ``u_pipe3.u_classifier.read_line``, so the write meant
for stage 21 goes to no stage::

    \u_pipe3.u_classifier.read_line [{ _07729_, 4'h5 }] <= 1'h0;
    assign _07729_ = 1'h1 ^ _07863_[29];

The top's sign-off sets the mutant aside (RAM accesses that no output
uses), and the early termination top's lists it as a survivor, since
its mutants check runs only the bench.

2 Start state check
===================

Commit 191d06e adds ``tests/start_state/run.sh`` (``make start-state``,
and ``make start-state-eco`` on the early termination RTL). It builds
the bench once in Verilator with ``--x-initial unique`` and runs each
of its eight runs twice, with ``+verilator+rand+reset+0`` and
``+verilator+rand+reset+1``, so that every register without a reset
and every RAM word starts at all zeros in one run and all ones in the
other. From the first release of the core reset, each of the 40 RAM
models folds every access (core cycle, write flag and address) into a
signature, and the wrapper folds each partition's ``tile_init_ready``,
``tile_busy`` and ``pix_valid`` and the top's ``vox_in_ready``,
``depth_in_ready``, ``pix_out_valid`` and bit 7 of ``reg_out`` into
another, every core cycle. Both runs must end in ``BENCH PASS`` with 40
RAM signatures, and every signature must be equal. The specification
now states the property in its section on clocks and resets.

The frozen RTL passes, in about 50 s with the build (``make signoff``
at commit 191d06e)::

    built in 37 s
    PASS workload: 800803 RAM accesses and 46311 cycles of control outputs equal from both starts
    PASS bubbles: 73999 RAM accesses and 13708 cycles of control outputs equal from both starts
    PASS backpressure: 800803 RAM accesses and 63253 cycles of control outputs equal from both starts
    PASS core_reset: 165617 RAM accesses and 33180 cycles of control outputs equal from both starts
    PASS ring_reset: 73999 RAM accesses and 10549 cycles of control outputs equal from both starts
    PASS registers: 74015 RAM accesses and 23789 cycles of control outputs equal from both starts
    PASS edges: 93376 RAM accesses and 24507 cycles of control outputs equal from both starts
    PASS stress: 800803 RAM accesses and 86478 cycles of control outputs equal from both starts
    START STATE PASS: 8 of 8 runs

``make start-state-eco`` gives the same lines on the early termination
RTL, whose bench runs leave ``TERM`` at zero.

The stage 21 fault (``tests/faults/class_read_stage21_unreset.patch``)
passes the bench's eight runs (``signoff run signoff/vrc.toml --only
design,bench`` on a clone with the patch applied: 12 of 12 items) and
the four-state check at RTL (``PASS rtl no unknown
control output in 635 core cycles``), and fails the new check in every
run and every partition, with one access more from the all-one start::

    FAIL workload: differs between the starts at dut.u_pipe0.u_classifier.u_class_table.u_ram ...
      START STATE RAM vrc_start_state_tb.u_bench.dut.u_pipe0.u_classifier.u_class_table.u_ram 20736 accesses b91cd15914dca4cb
      START STATE RAM vrc_start_state_tb.u_bench.dut.u_pipe0.u_classifier.u_class_table.u_ram 20737 accesses 1da4cf5ccac46f35
    START STATE FAIL: 8 of 8 runs failed

R26's stage 24 fault fails it in the same way, 8 of 8 runs with one class table access more in every partition. A scratch copy with the
partition's ``tile_init_ready`` left out of the turnaround's reset
passes the bench's runs and fails the control signature in all eight
(``FAIL workload: differs between the starts at CONTROL``); it was not
committed.

3 Faults and sign-off
=====================

The stage 21 fault is a ``[[fault]]`` entry at all four levels: the
partition and the top run ``tests/start_state/run.sh``, the early
termination levels ``make start-state-eco``. Each level's ``faults``
check alone (``--only faults``, its own ``--out``), at commit 191d06e::

    vrc_pipe      PASS  faults  5 of 5 items passed, 159 s
    vrc           PASS  faults  5 of 5 items passed, 164 s
    vrc_pipe_eco  PASS  faults  2 of 2 items passed, 132 s
    vrc_eco       PASS  faults  2 of 2 items passed, 136 s

``make signoff`` ran at commit 191d06e on R22's build folder with R25's
early termination build, and every step passed in 96.1 min::

    SIGNOFF PASS vrc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
    SIGNOFF PASS vrc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS vrc_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, goals
    SIGNOFF PASS vrc_eco: 32 passed; not applicable: antenna, rebuilt
    build/handoff: 52 files, listed in build/handoff/MANIFEST.sha256

Its ``faults`` checks passed 5 of 5 items at the partition (121 s) and
at the top (148 s) and 2 of 2 at each early termination level (117 s
and 153 s), and ``record`` passed at every level with the figures of
``runs/signoff.csv``. Both flat timing runs were made again, since
``signoff/vrc_pipe.toml`` had changed, and gave R24's figures (setup
+21.1 ps at SS, hold +3.3 ps at FF; early termination assembly hold
+3.7 ps at FF). The mutants checks list R26's survivors: the top's
mutants 111 and 112 survive, mutant 29 is set aside at the top, and at the early
termination top mutants 29 and 112 survive. No database was built
again. The hand-off package differs from ``runs/R26-handoff.sha256``
only in ``SOURCE``, which names commit 191d06e with no tracked file
modified, and in the run time column of the two flat timing reports.

4 CI
====

``make ci`` runs the start state check after the deep clip check. A
fresh clone at commit 191d06e passed ``.ci/run`` with an empty HOME in
15.5 min (15.3 min at R26's 4d176e8), with ``START STATE PASS: 8 of 8
runs`` and the top's ``faults`` check at 5 of 5 items (152 s).

5 Not done
==========

No layout was built again. The check runs on the RTL only, in the
bench's eight runs, and compares RAM accesses and the listed control
outputs; a lost reset that changes only data is not seen. The mutants
check still runs the bench alone, so mutant 29 stays set aside at the
top and a survivor at the early termination top.
