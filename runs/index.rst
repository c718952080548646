.. ------------------------------------------------------------------
.. index.rst              Table of implementation runs
.. ------------------------------------------------------------------

==========================
Theremin-VRC Run Records
==========================

1 Runs
======

Each run below is recorded in a file of its own when it decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the
SRAMs and 27 ps of setup uncertainty. Hold is at the fast corner with ideal
clocks until a clock tree exists. Overflow and DRC count need global and
detailed routing, which only R5, R6, R8 to R23, R25, R28 to R31 and R33 have reached. Figures that rest on the
typical-only SRAM views are estimates.

The table lists every run in order.

=====  ========  =========  ==========  =========  =========  ========  ========  ===  ============================
Run    Commit    Level      Stage       WNS, ps    TNS, ps    Hold, ps  Overflow  DRC  Area
=====  ========  =========  ==========  =========  =========  ========  ========  ===  ============================
R1     6e557c7   vrc_pipe   placement   -20.8      -42.5      -15.3     not run   --   98.8 x 103.7 um, cells 3,004 um2
R2     6e557c7   vrc        placement   -270.3     -12,994    -15.3     not run   --   453.9 x 254.9 um, cells 2,223 um2
R3     018c37e   vrc        placement   +40.3      0.0        -15.3     not run   --   453.9 x 254.9 um, cells 2,535 um2
R4     0d9717e   vrc_pipe   placement   -37.5      -116.6     -9.7      not run   --   101.3 x 106.1 um, cells 3,258 um2
R4     0d9717e   vrc        placement   +8.0       0.0        -9.8      not run   --   464.1 x 259.5 um, cells 2,827 um2
R5     0d9717e   vrc_pipe   final       +8.2       0.0        +5.2      0         0    98.8 x 103.7 um, cells 3,586 um2
R6     f45b846   vrc_pipe   final       +21.1      0.0        +3.7      0         0    101.3 x 106.1 um, cells 3,583 um2
R7     f45b846   vrc        clock tree  -12.1      -12.1      +6.0      0         --   464.1 x 259.5 um, cells 2,961 um2
R8     b41a42c   vrc        final       -148.7     -461.7     -34.3     0         0    464.1 x 259.5 um, cells 3,215 um2
R9     fce031d   vrc        final       -28.1      -427.9     -3.1      0         0    464.1 x 259.5 um, R8's grid
R10    fce031d   vrc        final       -95.4      -1,212.8   -2.9      0         0    464.1 x 259.5 um, cells 3,070 um2
R11    daee5c7   vrc        final       -35.6      -128.4     +1.9      0         0    464.1 x 259.5 um, R10 repaired
R12    039759d   vrc        final       -33.7      -33.7      +4.1      0         0    464.1 x 259.5 um, R11 routed ECO
R13    86fcf50   vrc        final       -7.1       -63.1      +2.2      0         0    464.1 x 259.5 um, R12 drivers sized
R14    86fcf50   vrc_pipe   final       +21.1      0.0        +3.7      0         0    101.3 x 106.1 um, R6 rebuilt
R14    86fcf50   vrc        repair      +5.6       0.0        +6.0      0         0    464.1 x 259.5 um, R11 rebuilt
R15    b610988   vrc        final       +22.9      0.0        +4.0      0         0    464.1 x 259.5 um, R13 with repeaters
R16    aab1a49   vrc        final       +21.7      0.0        +4.2      0         0    464.1 x 259.5 um, R15 with drivers and ties
R17    d43226f   vrc        final       +20.1      0.0        +5.2      0         0    464.1 x 259.5 um, R16 with second pass
R18    76967cd   vrc        final       +23.4      0.0        +6.4      0         0    464.1 x 259.5 um, trunk layers, third pass
R19    36c0776   vrc        final       +23.4      0.0        +6.4      0         0    R18's layout, finishing stage again
R20    142e86c   vrc_eco    final       +23.4      0.0        +6.4      0         0    R18's layout, ECO top read from DEF
R20    c81d10b   vrc        final       +23.4      0.0        +6.4      0         0    R18's layout, GDS and SPEF undated
R21    bd6c513   vrc_pipe   final       +21.1      0.0        +3.7      0         0    empty build folder, equal to R20
R21    bd6c513   vrc        final       +23.4      0.0        +6.4      0         0    empty build folder, equal to R20
R22    34c4e4c   vrc_pipe   final       +21.1      0.0        +3.7      0         0    new machine, empty build folder
R22    34c4e4c   vrc        final       +23.4      0.0        +6.4      0         0    new machine, empty build folder
R23    d7830e1   vrc_pipe   final       +21.1      0.0        +4.1      0         0    ECO, threshold flops in scan
R23    d7830e1   vrc_eco    final       +23.4      0.0        +6.4      0         0    R18's layout, R23's partition
R25    bcacff1   vrc_pipe   final       +21.1      0.0        +4.1      0         0    ECO again, SPEF before SDC
R28    1978b3a   vrc_pipe   final       +21.1      0.0        +3.7      0         0    empty build folder, R6's layout
R28    1978b3a   vrc        sizing      -59.8      -344.9     +5.3      0         0    ring fixes, top laid out again
R28    1978b3a   vrc        repeaters   --         --         --        0         174  first pass, second route
R29    97527f4   vrc        repeaters   --         --         --        0         181  first pass, retry on widened guides
R29    1d5b286   vrc        repeaters   --         --         --        0         4    first pass, cells padded, widened guides
R29    71f74ff   vrc        repeaters   --         --         --        0         46   router stopped, library error
R29    c4bc1eb   vrc        repeaters   +0.2       0.0        -9.7      0         0    first pass routed, before 5_6 hold repair
R30    75e2869   vrc        final       +1.9       0.0        +5.2      0         0    third pass and finish, flow's reading
R30    05eedf6   vrc        final       -21.9      -440       +5.2      0         0    first 5_8_drive, sign-off's reading
R30    44a1687   vrc_pipe   final       +21.1      0.0        +3.7      0         0    new machine, empty build folder
R30    44a1687   vrc_pipe   final       +21.1      0.0        +4.1      0         0    ECO on the rebuilt partition
R30    44a1687   vrc        repeaters   +9.4       0.0        +5.0      0         1    top on early partition views, M6 short
R31    3e3652f   vrc_pipe   final       +21.1      0.0        +3.7      0         0    replaced machine, empty build folder
R31    3e3652f   vrc        final       +17.7      0.0        -6.0      0         0    with 5_8_drive, flow's reading
R31    3e3652f   vrc        final       -6.3       -19.3      -6.0      0         0    with 5_8_drive, sign-off's reading
R31    8b81720   vrc        final       +20.6      0.0        +2.4      0         0    with 5_9_drive, flow's reading
R31    8b81720   vrc        final       +17.7      0.0        +2.4      0         0    with 5_9_drive, sign-off PASS
R33    233962d   vrc        tree        +5.5       0.0        +6.0      --        --   leaves cut and re-parented, estimate
R33    233962d   vrc        route       -44.4      -45.6      +15.0     0         0    global route after repair; 5_route
R33    35c8f8b   vrc        repair      -8.8       -20.0      -1.3      0         0    5_2_repair on its own extraction
=====  ========  =========  ==========  =========  =========  ========  ========  ===  ============================

The RTL was frozen at commit b41a42c, the commit of R8's top. R6's
partition was built from the same partition RTL, which has not changed
since. The top's ring node and register file changed at commit 1978b3a
on failing bench runs (R28). Later RTL changes need a reason from a
report, a review finding or a failing test.

2 Records
=========

- R1: first synthesis and placement of the partition (``R1-vrc_pipe-placement.rst``)
- R2: first placement of the top (``R2-vrc-placement.rst``)
- R3: test controls timed over the shift period in the flow (``R3-test-controls.rst``)
- R4: full scan at both levels, the partition sized with its scan flops (``R4-scan.rst``)
- R5: first partition route to GDS and full sign-off run, on the R3 outline (``R5-vrc_pipe-route.rst``)
- R6: partition routed on its final outline, SIGNOFF PASS (``R6-vrc_pipe-route.rst``)
- R7: the top's clock trunk and first global route (``R7-vrc-clock.rst``)
- R8: first top route to GDS, its first sign-off run and flat timing (``R8-vrc-route.rst``)
- R9 to R11: repeater rows between the partition rows, a clock branch for each row, the new top grid and the repair on extracted parasitics (``R9-vrc-rows.rst``)
- R12 and R13: the routed ECO of the top (crossing nets, far gates, wide clock leaves) and driver sizing on its extraction (``R12-vrc-eco.rst``)
- R14: both levels rebuilt from an empty build folder, the partition signed off again (``R14-rebuild.rst``)
- R15 and R16: both levels rebuilt again, and repeaters along the top's routed wires on R13's sized top, then with strong drivers and tie cells (``R15-vrc-repeaters.rst``)
- R17: a second repeater pass on the first pass's extraction and the far clock leaf buffers moved to their sinks' middle; the top's first SIGNOFF PASS (``R17-vrc-second-pass.rst``)
- R18: the trunk clock nets that the repeater stage routes again kept on M6 and M7, and a third repeater pass; the top passes sign-off and every target of the project's own (``R18-vrc-trunk-layers.rst``)
- R19: the finishing stage holds its clock ECO's route to no violation; both levels finished again with R18's databases, and every sign-off and own check run again (``R19-finish-checks.rst``)
- R20: the early termination top read again from the frozen DEF with the changed abstract; its frozen check runs, and the ECO top passes sign-off; the slot register hold check; GDS and SPEF without dates (``R20-eco-reassembly.rst``)
- R21: the hand-off package and flat timing of the early termination assembly; ``make signoff`` from an empty build folder repeats both levels byte for byte (``R21-handoff-rebuild.rst``)
- R22: ``make signoff`` on a new machine from an empty build folder repeats every result; the partitions' two voxel trip stages checked in ``make slot-hold`` (``R22-new-machine-rebuild.rst``)
- R23: the early termination change's threshold flops in a scan chain, a hold margin for the new paths, and the scan shift check of the changed partition (``R23-eco-scan.rst``)
- R24: flat timing's shift sessions time the registers behind the partitions' clock gates, and every session fails on an untimed endpoint; the cause of R23's 1.8 ps hold difference in the early termination script (``R24-flat-shift-gates.rst``)
- R25: the early termination script reads the SPEF before the SDC, with the same result as R23; the deep clip check at 512 slices on the RTL; the flat timing stop on the clock gate count seen to fail; all four sign-offs again with the new bench parameter (``R25-eco-order-deep-clip.rst``)
- R26: the project's faults planted by sign-off at every level, the four-state check of the RAM enables, and ``make signoff`` at the release bars; no layout built again (``R26-faults-release.rst``)
- R27: the start state check of RAM accesses and control outputs from all-zero and all-one starts, on the RTL and the routed netlists, the stage of the classifier's mutant, and ``make signoff`` with its fault; no layout built again (``R27-start-state.rst``)
- R28: the ring's hop count and the read data through a core reset mended in the top's RTL, with their bench tests; self-contained hand-off SDC; both levels from an empty build folder, the partition signed off again, the top laid out again up to its first repeater pass (``R28-ring-top-rebuild.rst``)
- R29: why the top's first repeater pass left its route violations, two scratch trials of new guides, and three changes of the stage's route: widened guides on a retry, padded cells with widened guides from the first route, widened guides kept off the partitions' blocked layers, and their pieces kept on the gcell grid, after which the first pass routes clean; the second pass's EST-0104 stop mended; the top is not finished (``R29-repeater-route.rst``)
- R30: the top's third repeater pass and first finish on the ring-fix RTL, its first sign-off reading (setup behind ``pix_out_ready`` and one clock leaf), the cause in the port budgets' reference register, and the last routed stage ``5_8_drive``; both levels rebuilt on a new machine, the partition and its early termination ECO signed off again (``R30-vrc-finish.rst``)
- R31: why R30's rebuilt top differed from R28's (partition views written before the partition's clock tree), the view rule mended; the routed stages' retries take the wires near a violation; both levels rebuilt once more, the finish with ``5_8_drive`` read by sign-off, a second run of that stage, ``5_9_drive``, and the top and its early termination ECO signed off; the own clock target of the top's facing registers missed (``R31-vrc-rebuild.rst``)
- R32: the register file's dropped flag tested register by register during a frame, and its clear by bit 1 alone; both faults planted by sign-off at the top and the early termination top (``R32-register-status.rst``)
- R33: where the top's facing registers' clock miss arises (the clock tree stage's wide leaves on a far trunk), the tree stage's leaves cut to 30 um and far leaves hung from the nearest trunk, the facing registers' window checked in every routed stage with early leaves delayed, and the top laid out again on the unchanged RTL; not finished (``R33-vrc-facing-clock.rst``)
