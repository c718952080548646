.. ------------------------------------------------------------------
.. eco.rst                Early ray termination change
.. ------------------------------------------------------------------

==============================
Early Ray Termination Change
==============================

1 Change
========

1.1 Rule
--------

The change stops compositing a ray once its accumulated opacity has
reached a threshold set by software. It amends the compositing rule of
Theremin-VRC Volume Ray Caster, section 3.6, and leaves the rest of that
section as it is. Sample ``j`` of a ray is composited when all of these
hold:

- ``empty`` is clear;
- ``j`` is at most ``clip``;
- ``TERM`` is zero, or the accumulated opacity ``A`` (bits 51:39 of the
  ray-buffer word as read before sample ``j``) is below ``TERM``.

A ray therefore stops at the first sample before which ``A`` has reached
``TERM``, and its pixel is rounded from the word written by its last
composited sample. The init word clears ``A``, so every ray that is not
empty takes sample 0 whatever the threshold. ``A`` never passes 8190, so a
threshold of 8191 stops no ray.

1.2 Register
------------

The threshold is the ``TERM`` field of the register map (Theremin-VRC Ports
and Registers, section 4), which was reserved for this change and has been
wired to every partition as ``cfg_term_threshold`` since the first
netlist. Its use is given below.

=========  ==========  =====  ======  =========================================
Address    Name        Bits   Reset   Use
=========  ==========  =====  ======  =========================================
0x08       ``TERM``    12:0   0       threshold on the 13-bit opacity scale;
                                      zero turns termination off
=========  ==========  =====  ======  =========================================

Like the other configuration registers, ``TERM`` must be written while no
frame runs. A write during a frame is not applied and sets ``dropped``, so
a frame uses one threshold from its first sample to its last.

1.3 What changes and what stays
-------------------------------

The RTL change is ``eco/early_termination.patch``. It adds the comparison
to the compositor's accept condition, which is registered at the stage
that reads the ray-buffer word. The comparison reads the compositor's own
register of the threshold, which the frozen RTL kept unused, so that
``cfg_term_threshold`` feeds a register like every partition input
(Theremin-VRC Ports and Registers, section 2). The frozen RTL, scripts and database stay as
they are, so ``make`` still rebuilds the frozen design, and the patch is
applied to a copy of the RTL in ``build/eco/rtl``. The table lists what
the change keeps.

==============================  ==================================================
Item                            After the change
==============================  ==================================================
Partition outline               unchanged
Partition pins                  unchanged (``cfg_term_threshold`` was already a pin)
Macro positions                 unchanged
Top                             only reassembled with the changed partition
Frozen RTL and flow scripts     unchanged
Partition RTL                   compositor only
==============================  ==================================================

Sign-off of the change uses ``signoff/vrc_pipe_eco.toml`` and
``signoff/vrc_eco.toml``. They include the same locked limits files as the
frozen design's configurations and add a ``[frozen]`` table against the
frozen routed databases.

2 Verification
==============

2.1 Model
---------

The reference model takes the threshold as a parameter of its compositing
step, with 0 as the default, and reads it from ``TERM`` when a frame's
registers name it. With the threshold at 0 every case regenerates bit for
bit as committed in ``tests/cases``. The model tests check that a threshold
of 0 gives the committed pixels of the ``small`` case, that a ray keeps
exactly the state after the last sample whose prior opacity lies below the
threshold (over every opacity value that occurs and one above it), that the
boundary falls between a prior opacity one below the threshold and one
equal to it, and that no threshold stops sample 0.

2.2 Cases
---------

The change is tested by the top-level testbench on the patched RTL with the
runs below. The two change cases are written by
``model/gen_cases.py --eco`` into ``eco/cases`` and run as a plain frame.
Every case writes its registers before the frame's start, so ``TERM`` is
written only while no frame runs.

=====================  =============  ===============================================
Run and case           ``TERM``       What it shows
=====================  =============  ===============================================
``workload``           0, written     pixels of the frozen design, 2 tiles of 20
                                      slices
``edges``              0, written     pixels of the frozen design at every edge rule
                                      and clip slice
``registers``          patterns,      ``TERM`` reads back its 13 bits, resets to 0,
                       then 0         ignores writes during a frame, and the frame
                                      after gives the frozen pixels
``termination``        0x0FA5 (4005)  1,177 rays end before their clip slice, at
                                      samples 2 to 9 and at least 125 in each
                                      partition; 996 rays run through all 10 slices
                                      below the threshold; 2 rays stop at a prior
                                      opacity of exactly 4005, and 7 rays take a
                                      sample at a prior opacity of 4004
``termination_reset``  never written  the same volume, table and depths give the
                                      frozen design's pixels, which differ from
                                      ``termination`` in 1,177 pixels
=====================  =============  ===============================================

The ``termination`` case has one tile of ten slices and a table of 127
entries. Its volume rises in x, so the rays on the left pass through nearly
clear samples (alpha 3 to 9) and those on the right through moderately
opaque ones (alpha 36 to 99). Its depths give empty rays and clip slices 0,
1, 3, 5, 6, 8 and 511. The generator refuses to write the case unless each
of these properties holds.

2.3 Running
-----------

``make eco-bench`` makes the patched copy, builds the testbench on it with
Verilator and runs the five runs of the table above. The frozen cases are
read from ``tests/cases`` unchanged. A run passes when the simulation ends
within its time limit, its last line other than the simulator's report is
``BENCH PASS``, and no line reports a failure, an error or a warning. The
target fails when any run fails, or when the patch does not apply exactly,
a case file is missing or a tool is not installed. ``make eco-rtl`` makes
the patched copy and the design descriptions that the sign-off
configurations read.

2.4 Results
-----------

The results below were measured on the first version of the patch, which
compared the threshold straight from the partition pins. The functional
rule is the same in both versions, and the runs on the committed version
are listed in section 3. Both sign-off
runs were made with ``--only lock,design,bench,coverage,mutants`` and
``-j 4``, after ``make eco-rtl``.

=========================================  ==========================================
Command                                    Result
=========================================  ==========================================
``python3 model/test_model.py``            18 passed, 0 failed
``python3 model/gen_cases.py --out DIR``   all 15 files equal to ``tests/cases``
``make eco-bench``                         5 passed, 0 failed
``signoff run signoff/vrc_pipe_eco.toml``  lock, design and bench PASS, 10 of 10 runs
                                           coverage PASS, lines 100%, branches 97.6%
                                           mutants PASS, 29 of 30 and 20 of 20
``signoff run signoff/vrc_eco.toml``       lock, design and bench PASS, 10 of 10 runs
                                           coverage PASS, lines 99.8%, branches 99.0%
                                           mutants PASS, 29 of 30 and 20 of 20
=========================================  ==========================================

The partition's mutants are drawn in the compositor, the partition top and
the SRAM and clock-gate wrappers alone, since the other units are unchanged
and their mutants were judged in the frozen partition's sign-off. Three of them lie in the changed
condition and were caught: the test of ``TERM`` against zero inverted, the
whole accept condition stuck at 0, and its frozen part stuck at 1, which
leaves the new term alone to decide. The one survivor holds bit 5 of the
sample index at 0 in the compositor's delay line, which no case reaches
because the cases have at most 20 slices. ``make deep-clip-eco`` runs a
512-slice frame through the bench on the changed RTL with ``TERM`` at
zero, outside sign-off, and a copy of that RTL with the bit held at 0 in
the delay line's last stage fails it. The top's mutants are drawn over
the whole design, and two of them fell in the new condition (the
comparison stuck at 1 and ``terminated`` stuck at 0). The ``termination`` run
caught both. The top's one survivor moves a write address in the classifier's
delay line, like the top-level survivors of the frozen design's sign-off.

To show that the runs see a fault in the new condition, ``make eco-bench``
was also run with the patch variants below in place of the committed one.
Each was rejected.

========================================  ============================================
Variant of the condition                  Runs that failed
========================================  ============================================
``A < TERM`` in place of ``A >= TERM``    ``termination``
``A > TERM`` in place of ``A >= TERM``    ``termination`` (2 pixels, those of the
                                          rays that reach exactly ``TERM``)
no test of ``TERM`` against zero          ``workload``, ``edges``, ``registers``,
                                          ``termination_reset``
========================================  ============================================

3 Implementation
================

3.1 Partition
-------------

The change is merged into a copy of the frozen routed partition by
``make eco-vrc_pipe`` (``eco/layout.mk``). The patched partition is
synthesized by the flow's own script, and this netlist is the one that
sign-off's equivalence compares with. ``eco/vrc_pipe_termination.tcl`` cuts
the gates of the new term out of it, back to the registers and ports that
they read. ``eco/vrc_pipe_eco.tcl`` then adds the gates, the thirteen
threshold registers and an input buffer on each ``cfg_term_threshold`` pin
to the frozen database, puts an AND gate in front of ``accept28``, places
the new cells with every frozen cell locked, routes the changed nets
incrementally and repairs the new paths on extracted wires. The flow's
finishing stage then fills the rows and writes the GDS, netlist and SPEF,
and the abstract script writes the views, each corner in a session of its
own.

The threshold registers (``u_compositor.term_threshold[12:0]``) are
SDFHx1 scan flops, the scan twins of the DFFHQNx1 flops that synthesis
maps, on the leaf ``clknet_leaf_48_clk_regs`` of the ungated core clock.
The script puts them into the frozen chain whose two neighbouring flops
lie nearest them, between those two, and connects their scan enable to
the net of the first. In R23 this is partition chain 2, after
``u_compositor.ray_line[25][5]``, which grows from 873 to 886 flops. The
script writes the changed partition's chain file, and ``make
scan-shift-eco`` shifts every chain of the changed partition alone and
of the top with the changed partition in place.

Hold repair of the change works on the new nets, the threshold ports'
nets and the chain net that the first new flop joins, with every other
net and every frozen cell held, and gives the new paths a margin of
6 ps. The margin covers a difference seen in R23, where the script's
own session read the worst new path at +0.1 ps after its last
extraction and a new session on the same database and SPEF read
-1.7 ps. ``make eco-vrc_pipe`` therefore also holds the finishing
stage's slacks, timed in a session of its own, to zero
(``eco/slack_gate.awk``).

The table gives the result of ``make eco-vrc_pipe`` in R23 (commit
d7830e1), with the sign-off figures of that build.

=============================  =============  ============================
Figure                         Frozen (R6)    After the change
=============================  =============  ============================
Setup at SS                    +21.1 ps       +21.1 ps, a frozen path
Hold at FF                     +3.7 ps        +4.1 ps, a frozen path; the
                                              new paths +8.0 ps at worst
Cells added                    --             88 (36 gates, one AND, 13
                                              input buffers, 13 scan flops,
                                              25 hold buffers)
Cells moved, resized, removed  --             0, 0, 0
Nets routed again              --             168 (sign-off's count)
Router violations              0              0
Worst clock slew at TT         --             43.9 ps
Partition chain 2              873 flops      886 flops
=============================  =============  ============================

``signoff run signoff/vrc_pipe_eco.toml --record -j 10`` at commit d7830e1
gave SIGNOFF PASS with 28 checks, among them drc, lvs, ir (0.43%), equiv
against the resynthesized patched partition with scan held off, rtl,
gatesim, bench, coverage (lines 100%, branches 97.6%) and mutants (29 of
30 and 20 of 20), and it wrote the change's figures to
``runs/signoff.csv``. The frozen check allowed the thirteen new flops on
the clock tree, which its ``except`` entry names. The new input paths
first missed hold at FF by 13.2 ps on extracted wires, which took one
more routing round.

Up to R22 the threshold registers were plain DFFHQNx1 flops outside the
scan chains, repaired to a hold margin of zero (+2.8 ps at sign-off, on
a new input path), and the change added 90 cells (commit 188ce65, again
in R19 to R22).

3.2 Top
-------

The change touches the partition's compositor alone and leaves its
abstract as it was, so the top keeps its netlist, cells and wires.
``eco/vrc_reassemble.sh`` (``make eco-vrc``) reads the frozen top's DEF
again in OpenROAD with the changed partition's abstract
(``eco/vrc_reassemble.tcl``), writes the database and DEF into
``build/eco/vrc``, copies the SPEF and netlist, and merges the GDS
again with the changed partition's layout, with its dates cleared as
the finishing stage clears them. It stops when the changed
partition's LEF differs from the one the top was routed with, when the
patch touches a file outside the partition's RTL, or when the DEF
written back, the SPEF or the netlist differs from the frozen top's.
``signoff/vrc_eco.toml`` signs off that top against the changed
partition's views and its sign-off report, and its frozen check
compares the database with the frozen top's.

The database is read from the DEF, not copied, so that the frozen
check compares two databases. The early termination top's sign-off
figures are recorded in ``runs/signoff.csv`` under ``vrc_eco``, and the
README's table names the run and commit that gave them.
