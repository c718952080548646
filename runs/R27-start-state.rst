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

3 Routed netlists
=================

Commit 82de959 gives the check a second form, ``tests/start_state/run.sh
gates TOP_NETLIST PARTITION_NETLIST [RTL_FOLDER]``, which ``make
start-state-gates`` runs on ``build/vrc/6_final.v`` and
``build/vrc_pipe/6_final.v`` and ``make start-state-gates-eco`` on the
frozen top's netlist with the early termination partition and RTL.
It builds the RTL as before and the two netlists with the kit's cells
from their Liberty functions (the same models as the scan shift check,
now in ``tests/common/cell_models.sh``), runs all 32 runs, four at a
time, and requires every signature of each run to equal the RTL's from
the all-zero start. The RAM instances and the partitions' control
ports keep the RTL's hierarchical names in the netlists, so the same
wrapper serves both. The routed design passes, with every access in
the same core cycle as in the RTL::

    rtl built in 35 s
    gates built in 166 s
    PASS workload: 800803 RAM accesses and 46311 cycles of control outputs equal from both starts, in the RTL and the netlists
    PASS bubbles: 73999 RAM accesses and 13708 cycles of control outputs equal from both starts, in the RTL and the netlists
    ...
    PASS stress: 800803 RAM accesses and 86478 cycles of control outputs equal from both starts, in the RTL and the netlists
    START STATE PASS: 8 of 8 runs

The whole check took about 8 min, and ``make start-state-gates-eco``
gave the same eight lines in 8.5 min. An RTL copy whose class table
is also read at stage 23, which starts the same from both values,
fails against the unchanged netlists in every run::

    FAIL workload: differs between the RTL and the netlists from start 0 at dut.u_pipe0.u_classifier.u_class_table.u_ram ...
      START STATE RAM vrc_start_state_tb.u_bench.dut.u_pipe0.u_classifier.u_class_table.u_ram 20776 accesses 99df0f18d910b3ad
      START STATE RAM vrc_start_state_tb.u_bench.dut.u_pipe0.u_classifier.u_class_table.u_ram 20736 accesses b91cd15914dca4cb
    START STATE FAIL: 8 of 8 runs failed

The scan shift check passed on the partition's routed netlist after
the cell models moved (``PASS vrc_pipe 4 chains, 1874 cycles``), and
failed as before with no Liberty file to read (``FAIL no single
Liberty file for AO RVT``).

4 Faults and sign-off
======================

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

``make signoff`` ran again at commit 82de959, with the start state
check on the netlists in place of the RTL alone, and every step passed
in 88.3 min with the same four verdict lines. Its ``faults`` checks
passed 5 of 5 items at the partition (131 s) and at the top (134 s)
and 2 of 2 at the early termination levels (115 s and 148 s). Both
start state checks on the netlists gave the lines of section 3, scan
shift passed every chain of both levels and of the changed partition
with the moved cell models (``PASS vrc 36 chains, 2356 cycles``), and
the flat timing reports were those of the run at 191d06e, since their
inputs had not changed. The hand-off package differs from the run at
191d06e only in ``SOURCE``, which names commit 82de959 with no tracked
file modified; ``runs/R27-handoff.sha256`` holds this run's checksums.

5 CI
====

``make ci`` runs the start state check after the deep clip check. A
fresh clone at commit 191d06e passed ``.ci/run`` with an empty HOME in
15.5 min (15.3 min at R26's 4d176e8), with ``START STATE PASS: 8 of 8
runs`` and the top's ``faults`` check at 5 of 5 items (152 s). A fresh
clone at commit 82de959, whose CI runs the same RTL form of the check,
passed in 16.8 min, with the top's ``faults`` check at 5 of 5 items
(154 s).

6 Not done
==========

No layout was built again. The check runs in the bench's eight runs
only, and compares RAM accesses and the listed control outputs; a lost
reset that changes only data is not seen. CI runs it on the RTL alone,
since the netlists are built only by ``make signoff``. The mutants
check still runs the bench alone, so mutant 29 stays set aside at the
top and a survivor at the early termination top.
