.. ------------------------------------------------------------------
.. R32-register-status.rst The dropped flag tested register by register
.. ------------------------------------------------------------------

=================================================
R32 The Dropped Flag Tested Register by Register
=================================================

A register file whose write to ``VOLUME`` during a frame left the
``dropped`` flag clear (``held_write`` of ``ADDRESS_VOLUME`` at 0 in
``rtl/top/vrc_register_file.sv``) passed every test of CI at commit
b7b7e67. R32 adds the test that shows it at the ports of ``vrc``, a
second test of the same flag found missing while reading the run, and
both faults to sign-off's ``faults`` check. No RTL changed.

1 Why the bench passed the fault
================================

The ``registers`` run's step "writes during a frame" wrote ``SHEAR``
during a frame, read ``STATUS`` (``dropped`` set), cleared the flag, and
then wrote all ten registers that a frame holds, ``VOLUME`` to
``TABLE_DATA``, in a row before reading ``STATUS`` once. Any of the
later nine writes sets the flag, so a register among them whose write
did not set it was not seen. The bench's other runs write no held
register during a frame.

Reading the same step for the flag's clear showed a second gap: every
``STATUS`` write made while the flag stood had bit 1 set, so a register
file that cleared the flag on any ``STATUS`` write also passed.

2 The tests
===========

Commit 958e3b3 writes each held register alone during the frame, reads
``STATUS`` and the register, and clears the flag before the next one;
the old write of all ten in a row stays after it. Commit 9455c90 writes
``STATUS`` with every bit but bit 1 while the flag stands, after the
``SHEAR`` write, and reads it back. The frame is still running after
the last of these writes, which the run checks; the ``registers`` run
takes 23,826 of its 80,000 cycles and 326 ring accesses with both
(CI's run at commit 9455c90).

Each fault was planted by hand in a copy of the project and run
through ``signoff run signoff/vrc.toml --only bench``:

===============================================  ==================  ==========================================================
Fault (``tests/faults/``)                        Bench               Result
===============================================  ==================  ==========================================================
``volume_write_not_held.patch``                  b7b7e67's           the nine runs pass
``volume_write_not_held.patch``                  958e3b3's           ``registers`` fails: "register 01 reads 00000001,
                                                                     expected 00000003 (writes during a frame, cycle 14508)"
``status_clear_any_write.patch``                 958e3b3's           the nine runs pass
``status_clear_any_write.patch``                 9455c90's           ``registers`` fails: "register 01 reads 00000001,
                                                                     expected 00000003 (writes during a frame, cycle 14376)"
===============================================  ==================  ==========================================================

Both patches are ``[[fault]]`` entries of ``signoff/vrc.toml`` and, with
the patched copy made again by ``make eco-rtl``, of
``signoff/vrc_eco.toml``, each to fail ``bench:run/test=registers``.

3 Sign-off's checks of the bench
================================

============================================================  ==============================================================
Run                                                           Result
============================================================  ==============================================================
``signoff run signoff/vrc.toml --only lock,design,bench,      6 passed: bench 13 of 13, lines 99.8%, branches 99.0%, mutants
coverage,mutants,faults``, commit 958e3b3                     30 of 30 and 18 of 20 in control logic (survivors 111 and 112,
                                                              the beam registers of the README's weakness list), faults
                                                              6 of 6, 15.0 minutes
CI in a fresh clone with an empty HOME, commit 9455c90        passed in 24.6 minutes; its top run has the same figures and
                                                              faults 7 of 7
``signoff run signoff/vrc_eco.toml --only lock,design,bench,  6 passed: bench 15 of 15, lines 99.8%, branches 99.0%, mutants
coverage,mutants,faults``, commit 9455c90                     29 of 30 (survivor 29, stage 21 of ``u_pipe3``'s read flag) and
                                                              19 of 20 (survivor 112), faults 4 of 4, 21.3 minutes
============================================================  ==============================================================

The bench's figures are unchanged: ``bench_slice_cycles`` 529, frame
start 16,008 ns and end 41,904 ns in the workload run.

4 The partition rebuilt and signed off again
============================================

The machine's build folder was empty at the start of R32, so both
levels were built again from the committed files (``make final-vrc_pipe
abstract-vrc_pipe``, then ``make final-vrc``), beside the runs above.
The partition's RTL and flow did not change; it was signed off at the
release bars on the tree of commit 9455c90, and its early termination
change was made again on it (``make eco-rtl eco-vrc_pipe``, 63.9
minutes) and signed off at the release bars:

=========================================================  ======================================================================
Run                                                        Result
=========================================================  ======================================================================
``signoff run signoff/vrc_pipe.toml --release -j 5``       ``SIGNOFF PASS vrc_pipe: 29 passed``, 23.0 minutes: setup +21.1 ps,
                                                           hold +3.7 ps, 25,260 cells placed, wire 94,747 um, power 38.27 mW,
                                                           record 17 of 17 within 2%, faults 5 of 5; the partition's coverage
                                                           through the top bench, lines 100%, branches 97.6%
``make eco-vrc_pipe``                                      setup +21.1 ps, hold +4.1 ps as finished, 88 cells added, none moved
``signoff run signoff/vrc_pipe_eco.toml --release -j 5``   ``SIGNOFF PASS vrc_pipe_eco: 30 passed``, 24.2 minutes: setup
                                                           +21.1 ps, hold +4.1 ps, power 38.31 mW, record 17 of 17
=========================================================  ======================================================================

These are R31's figures. The top's stages repeat R31's figures as far
as they ran, each taking about twice R31's time on this machine:

=================================  ======  ===================================================
Stage                              Ended   Result (setup WNS at SS, hold at FF, ps)
=================================  ======  ===================================================
top synthesis to global route      19:49   global route -76.8 after repair, overflow 0, as
                                           R31
top ``5_route``                    21:45   0 violations (117 min, against 47 in R31)
``5_2_repair``                     22:35   -146.4 before, as R31; 330 cells, 671 nets routed,
                                           0 violations
``5_3_eco``                        23:34   -113.9 before, as R31; 1,011 nets routed, 0
                                           violations
``5_4_size``                       --      -82.7 before, -23.5 after, as R31; its route was
                                           still running at 00:12
=================================  ======  ===================================================

The stages after ``5_4_size`` and the top's full sign-off on the new
bench were not run in R32: the top's sign-off stands on R31's run,
with the bench before it, and on section 3's checks of the new bench.
The saved stage databases let ``make final-vrc`` go on from the last
finished stage.
