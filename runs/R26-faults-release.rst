.. ------------------------------------------------------------------
.. R26-faults-release.rst  Project faults and the release bars
.. ------------------------------------------------------------------

===============================================
R26 Project Faults in Sign-off and Release Bars
===============================================

1 Faults planted by sign-off
============================

Up to R25 the faults that the bench's runs pass and only the project's
own checks catch were shown once each, on scratch copies of the RTL
that were not committed: the top's slot register loading in freezes
(mutants 111 and 112) for ``make slot-hold``, and the clip faults and
the compositor's sample index bit 5 for ``make deep-clip`` and ``make
deep-clip-eco``. Sign-off judged none of them, and its ``faults`` check
had nothing listed at any level. Commits 5bd05a3 and d3b98e5 commit
those copies as patches in ``tests/faults/`` and list them as
``[[fault]]`` entries of the four configurations. Sign-off plants each
patch in a copy of the project, runs the named command on a clean copy
and on the planted one, and passes the item only when the planted copy
fails with the named text.

The table lists each fault with the levels that plant it and whether
the bench's eight runs pass it (``signoff run signoff/vrc.toml --only
bench`` on a clone with the patch applied).

==========================  =====================================  ================  ===============================
Patch                       Fault                                  Eight bench runs  Planted at, caught by
==========================  =====================================  ================  ===============================
``slot_load_always``        top's beam fields load in freezes      pass              ``vrc``, slot hold
``clip_saturate_510``       depth converter saturates at 510       pass              ``vrc``, deep clip
``clip8_refused``           refused init word loses clip bit 8     pass              ``vrc``, deep clip;
                                                                                     ``vrc_eco``, deep clip ECO
``slice511_dropped``        compositor never takes slice 511       pass              ``vrc_pipe``, deep clip
``index_bit5_low``          sample index bit 5 held low            pass              ``vrc_pipe``, deep clip;
                                                                                     ``vrc_pipe_eco``, deep clip ECO
``class_read_unreset``      last class table read flag not reset   pass              ``vrc_pipe`` and ``vrc``,
                                                                                     four-state (section 2)
``slot_gate_open``          partition's slot clock gate always on  fail, 8 of 8      ``vrc_pipe``, slot hold
==========================  =====================================  ================  ===============================

The open slot clock gate is the slot hold check's own bad input from
R22, and the bench fails it as well. A gate enable without the reset
term, tried on a scratch clone, fails both the slot hold check and the
bench's core reset run, so it was not listed.

Each level's ``faults`` check alone (``--only faults``, its own
``--out``) on R22's build folder::

    vrc_pipe      PASS  faults  4 of 4 items passed, 146 s    (d3b98e5)
    vrc           PASS  faults  4 of 4 items passed, 156 s    (d3b98e5)
    vrc_pipe_eco  PASS  faults  1 of 1 items passed, 132 s    (5bd05a3)
    vrc_eco       PASS  faults  1 of 1 items passed, 159 s    (5bd05a3)

A planted copy's own lines, for the top's slot register and for the
refused init word::

    FAIL bubbles: BENCH FAIL: slot register changed in a freeze at 139000: beam_sample
    SLOT HOLD FAIL: 2 of 2 runs failed

    backpressure failed after 6 s: BENCH FAIL: stopped after 30 errors in status while the last
    tile drains; ... first error pix_out beat 2088 (tile 1, y 1, x 16 and 17): expected
    2e05060332050703, got 00000000...

The build folder is over 3 GB, so sign-off's copies leave out its 186
files of over 1 MB. The commands need none of them: the slot hold,
deep clip and four-state checks at RTL build from the sources, and
``make deep-clip-eco`` patches its own copy of the RTL again whenever
the frozen RTL differs, which the planted copies' logs show (``patched
RTL copy in build/eco/rtl``).

The mutants checks are unchanged. Mutants 111 and 112 and the early
termination partition's bit 5 survivor are still drawn as survivors,
since the mutants check runs the bench alone. What changed is that
every sign-off now plants the same faults and sees the project's own
checks fail them.

2 RAM enables in the four-state check
=====================================

The third top-level mutant of the README's list, a reset write moved
in the classifier's composite-flag delay line, rested on reasoning: no
check saw the stale flag. Which stage that mutant left unreset is not
recorded. With the loop that resets the flags stopping at stage 23, the
flag of stage 24 keeps its power-up value through a core reset, and it
drives the class table's chip enable. The four-state check now has
every RAM model report its chip and write enables to the bench in the
middle of each core cycle from the ninth on, and it fails on an unknown
enable or when other than 40 RAMs report. The design passes at both
levels::

    PASS rtl    no unknown control output in 635 core cycles, 140 ring cycles, 25360 RAM samples
    PASS gates  no unknown control output in 635 core cycles, 140 ring cycles, 25360 RAM samples

The classifier's fault passes the bench's eight runs (12 of 12 items)
and fails the four-state check at RTL::

    vrc_fourstate_tb.dut.u_pipe0.u_classifier.u_class_table.u_ram ce_in = x, we_in = 0 at 8.181 ns
    FAIL rtl    5102 bad samples

Two bad copies of the check itself fail as well: one expecting 41 RAMs
(``40 RAMs reported their enables, expected 41``), and one whose RAM
models lack the report (``the RAM models' end was not found``).

The four-state bench sends no voxels, so no slot follows the reset. A
flag left unreset at an earlier stage of the line, 17 to 23, reaches
the chip enable only after slots and is not seen; the README keeps
that part of the mutant as reasoning.

3 Release bars and make signoff
===============================

``make signoff`` now runs each level's sign-off with ``--release``,
which fails on any open item. ``signoff/pending`` lists nothing, and no
configuration has an extra bench, which a release does not count. The
partition's first release run, on R22's build folder with the faults
of section 1 listed, took 16 min with ``-j 4``.

``make signoff`` ran at commit 5bd05a3 on R22's build folder with R25's
early termination build, and every step passed in 100.4 min::

    SIGNOFF PASS vrc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
    SIGNOFF PASS vrc: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS vrc_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, goals
    SIGNOFF PASS vrc_eco: 32 passed; not applicable: antenna, rebuilt
    build/handoff: 52 files, listed in build/handoff/MANIFEST.sha256

Each level has one more check passing than in R25, its ``faults``, and
``record`` passed at every level with the figures of
``runs/signoff.csv``. Both flat timing runs were made again, since
their input ``signoff/vrc_pipe.toml`` had changed, and gave R24's
figures (setup +21.1 ps at SS, hold +3.3 ps at FF; early termination
assembly hold +3.7 ps at FF). The targets, scan shift of both levels
and of the changed partition, the four-state, slot hold and both deep
clip checks passed in the same run, and the early termination build
found nothing to redo.

``make signoff`` ran again at commit 4d176e8, with the four-state
check of section 2 and the read flag fault, and every step passed in
87.1 min with the same four verdict lines. Its ``faults`` checks passed
4 of 4 items at the partition (129 s) and at the top (155 s), the
four-state check gave the lines of section 2, and flat timing of the
closed design was made again, since ``signoff/vrc_pipe.toml`` had
changed, with the same figures.

4 CI
====

``make ci`` added ``faults`` to its ``--only`` lists at both levels at
commit 5bd05a3. Fresh clones passed ``.ci/run`` with an empty HOME:

==========  ========================  =========  =================
Commit      Faults in CI              Time       Before
==========  ========================  =========  =================
5bd05a3     3 partition, 3 top        17.6 min   11.9 min, 341c9a3
d3b98e5     4 partition, 4 top        19.5 min
4d176e8     4 top                     15.3 min
==========  ========================  =========  =================

At d3b98e5 the two ``faults`` checks took 155 s and 151 s. Since CI
aims at 20 minutes, commit 4d176e8 keeps them at the top only, whose
copies plant the slot register, clip and read flag faults; the
partition's four run in ``make signoff``.

The fresh clone at 4d176e8 ran the four-state check with its RAM
enables at both levels and the top's ``faults`` check (4 of 4 items,
152 s), and ``.ci/run`` exited with 0.

5 Hand-off package
==================

The package of the run at commit 5bd05a3 differs from R25's checksums
in three files only: ``SOURCE``, which names the new commit with no
tracked file modified, and the two flat timing reports, whose figures
are equal and whose column of run times differs. The run at commit
4d176e8 gave the same result against R25's checksums, its ``SOURCE``
naming 4d176e8 with no tracked file modified, and its checksums are
``runs/R26-handoff.sha256``. No hand-off view, GDS, SPEF or netlist
changed.

6 Not done
==========

No layout was built again, and no figure of ``runs/signoff.csv``
changed. The pixel queue mutant that the backpressure run kills only
in partitions 4 to 7 has no fault entry, since no check of the
project's own catches it in partitions 0 to 3.
