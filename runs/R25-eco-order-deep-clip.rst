.. ------------------------------------------------------------------
.. R25-eco-order-deep-clip.rst  ECO read order and clip slice 511
.. ------------------------------------------------------------------

==================================================
R25 ECO Read Order, Clip Slice 511 and a Gate Stop
==================================================

1 Early termination script
==========================

R24 found that the early termination script picked the reference
register of the partition's port budgets on clock arrivals without
wires, since it read the SDC before the frozen SPEF, and that this
read the threshold ports' hold 1.8 ps off sign-off's reading. Commit
bcacff1 applies the fix written in R24 (commit 730c386): the script
reads the frozen SPEF of both corners first and the SDC after it, so
the reference is picked on extracted arrivals, as in a new session on
the finished database.

``make eco-rtl eco-vrc_pipe`` ran at commit bcacff1 on R22's build
folder in 1,600 s. The routed estimate of the worst hold at FF moved
by 1.1 ps, and the single repair round added the same cells at the
same places::

    slack_ps               frozen  estimated     routed      final
    setup_slow               21.1       56.5       21.1       21.1
    hold_fast                 3.7      -36.4      -12.1        4.1

R23's row read ``-13.2`` for the routed hold and was otherwise equal.
The finished netlist and DEF are byte for byte those of R23 (``cmp``
against a copy of R23's ECO build folder), so ``make eco-vrc``
found no change to reassemble. Both ECO levels were signed off again.

``signoff run signoff/vrc_pipe_eco.toml -j 14 --record`` took 441 s and
``signoff run signoff/vrc_eco.toml -j 14 --record`` 1,259 s. The first
started at commit bcacff1 with the bench of section 2 in the working
tree, as commit 952c91a then committed it, and the second at 952c91a::

    SIGNOFF PASS vrc_pipe_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vrc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures equal R23's: the partition keeps +21.1 ps of setup at SS
and +4.1 ps of hold at FF, the top +23.4 ps and +6.4 ps, and
``runs/signoff.csv`` did not change. ``make flat-timing-eco`` found no
input changed and kept R24's reports, ``make scan-shift-eco`` passed
(4 partition chains alone, 36 chains in the top), and ``make handoff``
wrote the package again. Against R24's checksums only
``reports/eco_changes.txt`` differs, in its run time and routed hold
estimate. At commit 1c30432 the package gained a ``SOURCE`` file, which
names the commit that it was made from and the number of tracked files
that differed from it (none); the views carry no date, so this is what
ties them to the project's history. The package's 52 checksums, written
on the committed tree at the end of the run (section 6), are committed
as ``runs/R25-handoff.sha256``. Against R24's, ``doc/integration.rst``
and ``doc/eco.rst`` differ too, since they now describe ``SOURCE`` and
the deep clip check.

2 Clip slice 511 on the RTL
===========================

No RTL simulation had composited a sample at slice 511, since the
bench's volumes have at most 20 slices. ``make deep-clip``
(``tests/deep_clip/run.sh``) writes one case from the model at run
time and runs it through the bench on the RTL in Verilator, one build
for three of the bench's runs: workload, backpressure and bubbles. The
case is a 512-slice volume imaged as two 64 x 64 tiles side by side,
with a faint fog in slices 0 to 510 and a dense wall in slice 511. Its
rays are empty or clipped at 0, 1, 255, 257, 509, 510 and 511, the
last reached by a product of exactly 511, by one of 512 and by a depth
512 or more past ``z0``. The generator stops unless each of these
occurs in each tile and unless at least 64 pixels in every partition
of each tile change when the clip saturates at 510 (134 or 135 in the
first tile, 100 or 101 in the second). The case is not committed,
since its voxel file holds 541,696 beats. The bench gained a parameter
for its voxel store (32,768 beats by default) and an optional cycle
limit, and its eight runs give the same logs and cycle counts as
before. ``model/gen_cases.py`` writes the committed cases byte for byte
as before.

At commit d86128c::

    case written in 4 s: deep              writes  264  voxel 541696  depth  2048  pixel  4096
    built in 50 s
    workload ran in 7 s: 566884 cycles, slice_cycles 529.00
    backpressure ran in 7 s: 583764 cycles, 1024 depth beats of the second tile went in while the first drained
    bubbles ran in 11 s: 1191430 cycles, voxel bubbles of 1, 2 and 3 or more cycles at all 9 column phases, at least 828 each
    DEEP CLIP PASS: 512 slices in 2 tiles, clip 511 composited, 4096 pixel beats equal to the model's in the
    workload, backpressure and bubbles runs, 79 s

Three scratch copies of the RTL, not committed, show what it catches:

==========================================================  ===============  ====================
RTL copy                                                    Eight bench runs  Deep check
==========================================================  ===============  ====================
Depth converter saturates the clip at 510                   pass             3 of 3 runs fail
Compositor never accepts the sample at slice 511            pass             3 of 3 runs fail
Clip bit 8 cleared in a refused init word shown again       pass             backpressure and
                                                                             bubbles fail
==========================================================  ===============  ====================

The third copy's first miss::

    DEEP CLIP FAIL: 2 of 3 runs failed (backpressure, bubbles), first backpressure: BENCH FAIL: stopped
    after 30 errors in status while the last tile drains; ... first error pix_out beat 2088 (tile 1, y 1,
    x 16 and 17): expected 2e05060332050703, got 0000000032050703

So the bench's own runs, whose clips stay below 256, cannot see a fault
in clip bit 8 of a refused init word, and only the deep runs refuse
init words with clips from 32 to 510. No copy was found that only the
deep backpressure run catches. In the model, shifting one beat's
eight voxels by one column changes 0 to 4 pixels of the deep case,
against 15 to 22 of the small case, since the fog barely shows, so the
bench's own bubble run stays the test of beat alignment.

The early termination partition's sign-off has one survivor among its
mutants (R20 to R25): bit 5 of ``index_line`` held at 0 in the
compositor's delay line. ``make deep-clip-eco`` (commit c319067) runs the
same check on the changed RTL (``build/eco/rtl``, ``TERM`` at zero) and
passes in 71 s. A scratch copy of that RTL with bit 5 held at 0 in the
line's last stage fails all three runs, and so does the same fault on
the frozen RTL::

    DEEP CLIP FAIL: 3 of 3 runs failed (workload, backpressure, bubbles), first workload: BENCH FAIL:
    stopped after 30 errors in frame; ... first error pix_out beat 6 (tile 0, y 0, x 12 and 13):
    expected 1301030101000000, got 1301030102000000

Sign-off's mutants check still draws it as a survivor, since the deep
frame is not one of the bench's runs.

3 Clock gate count in flat timing
=================================

The shift sessions of ``scripts/flat_timing.tcl`` stop unless the
``scan_en`` tree reaches exactly three clock gate SE pins in each
partition copy (R24). A scratch copy of the routed partition netlist
with a fourth ICGx2 on the table gate's enable, clock and SE nets
stopped the shift session at SS first on the parasitics check, since
the SPEF lacked the new pins::

    FAIL, Error: flat_timing.tcl, 251 0 top nets without parasitics and 24 nets with part of their wire

With the three pins also added to a scratch copy of the SPEF, the
session reached the gate count and stopped there::

    FAIL, Error: flat_timing.tcl, 334 scan_en reaches 32 clock gate pins, not three in each of 8 copies
    FLAT FAIL

4 Sign-off of the frozen levels
===============================

The bench change of section 2 is read by every level's bench, so both
frozen levels were signed off again.

``signoff run signoff/vrc_pipe.toml -j 14 --record`` (413 s) and
``signoff run signoff/vrc.toml -j 14 --record`` (1,280 s) ran at commit
952c91a on R22's databases::

    SIGNOFF PASS vrc_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the record check writes the figures and compares
none, so one check fewer passes than in R22's ``make signoff``. The
figures equal R22's (partition setup +21.1 ps at SS and hold +3.7 ps at
FF, top +23.4 ps and +6.4 ps, ``slice_cycles`` 529), and
``runs/signoff.csv`` did not change.

5 Partition timing views
========================

Each corner's Liberty view of the partition is written in an OpenROAD
session of its own (``flow/lib/abstract.tcl``, one ``VIEW`` a session),
since with several corners loaded the fast view takes the slow
clock-to-output. R22's views keep the corners apart:

========  =========================  =========================
View      Clock to output, min (ps)  Clock to output, max (ps)
========  =========================  =========================
fast      185.9                      238.8
typical   232.2                      301.4
slow      313.4                      414.9
========  =========================  =========================

No view was written again in R25.

6 Make signoff
==============

``make signoff`` ran at commit 582df38 on R22's build folder with this
run's ECO build. Every step passed in 65.7 min, with ``record``
comparing each sign-off's figures to ``runs/signoff.csv``::

    SIGNOFF PASS vrc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SLOT HOLD PASS: 2 of 2 runs
    DEEP CLIP PASS: 512 slices in 2 tiles, clip 511 composited, 4096 pixel beats equal to the model's
    in the workload, backpressure and bubbles runs, 71 s
    SIGNOFF PASS vrc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrc_eco: 31 passed; not applicable: antenna, rebuilt, faults
    build/handoff: 52 files, listed in build/handoff/MANIFEST.sha256

The targets, flat timing of both assemblies (the figures of R24), scan
shift of both levels and of the changed partition, and the four-state
check passed in the same run. The mutants checks drew the survivors
named in the README and in the change's document: 111 and 112 at the
top, bit 5 of the compositor's sample index in the changed partition,
and 29 and 112 in the changed top.

``make signoff`` ran again at commit b7c1448, which adds
``make deep-clip-eco`` after the ECO, and every step passed in 65.5
min with the same lines, the second ``DEEP CLIP PASS`` (68 s) being
the early termination RTL's. Its package's ``SOURCE`` counted two
tracked files modified, the README and this record, which the package
does not hold. ``make handoff`` was run again at commit 3fa4ac7 on the
committed tree (``SOURCE``: no tracked file modified), and its
checksums are ``runs/R25-handoff.sha256``.

A fresh clone at commit 341c9a3 passed ``.ci/run`` with an empty HOME
in 11.9 min, the deep clip check included.
