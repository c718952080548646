# Theremin-VRC

Theremin-VRC is the shear-image-order volume ray caster of a CT and MR
visualization accelerator, in ASAP7 at 1.1 GHz. Eight identical pipeline
partitions (`vrc_pipe`) each resample, shade and composite one sample per
cycle, and the shared top (`vrc`) unskews voxel beats, sequences 64 x 64-ray
tiles in Z-order, converts polygon depth to clip slices, gathers pixels and
holds the register file behind a byte-serial register ring. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`.

![Top routed with its eight partitions and the repeater rows between them, run R31 on the ring-fix RTL](runs/R31-vrc-final.png)

## Status

The design is not signed off as the requirements define it: that takes
one `make signoff` run that gives SIGNOFF PASS at every level with every
one of the project's own scripts passing, and no such run has been made
on this RTL. The last finished layout and the last signed-off layout are
both R31's, on the tree of commit cf7a4a2 (flow commit 8b81720): it
passed sign-off at both levels and with the early ray termination ECO
(`SIGNOFF PASS vrc_pipe: 29 passed`, `SIGNOFF PASS vrc: 30 passed` and
31 at the release bars, `SIGNOFF PASS vrc_pipe_eco: 30 passed`,
`SIGNOFF PASS vrc_eco: 31 passed` with frozen 8 of 8, the last as a
record run only), but it misses the project's own target for the top
registers that face the partitions, clocked up to 70.7 ps from the top's
mean at SS against 45.5 ps (table below, `signoff/pending`), so `make
targets-vrc`, and with it `make signoff`, fails on it.

The top's flow is mended for that target (R33, `runs/R33-vrc-facing-clock.rst`):
the clock tree stage cuts the leaves to the tree builder's 30 um diameter
and hangs far leaf buffers from the nearest trunk, and every routed stage
measures the facing registers on the extraction of the stage before it,
delays the leaves clocked too early, and stops when one lies outside the
window after its changes. The top is being laid out again with it on the
unchanged RTL: it is built through `5_3_eco` (flow of commit 8d0abd0); `5_4_size`
was stopped in its first detailed route, at 133 violations after eight
iterations, and has not run to its end. On `5_3_eco`'s extraction the facing registers lie
within -34.9 to +39.0 ps of the mean at SS and -29.1 to +25.7 ps at FF,
and setup is -71.8 ps before `5_4_size`'s repair. The later routed stages, the finish, `make
targets-vrc`, the top's and the early termination top's sign-off on the
new layout and `make signoff` have not run.

Since R31 the bench's `registers` run writes each register that a frame
holds alone during a frame, and `STATUS` without its clear bit (R32,
commit 9455c90). On that bench the partition and its early termination
ECO passed sign-off at the release bars (R32, rebuilt from an empty build
folder with R31's figures), and sign-off's `lock`, `design`, `bench`,
`coverage`, `mutants` and `faults` checks passed at both top levels
(`--only`); the top's full sign-off has not run on it. CI in a fresh clone with an empty
HOME passed at commit 233962d in 23.9 minutes and at commit 8d0abd0 in
35.9 minutes, each beside a layout stage.

Two defects of the top's RTL were mended after the design had first
closed (R28, commit 1978b3a): the ring node decrements the hop count of
every header it passes on, 0 wrapping to 31, so that one packet is
performed by one node only, and the register file's read data has no
reset, so a read cut by a core reset answers *done* with its value or
*timed out* with zero data. The bench has the run `ring_chain`, with a
second node in front of the block, and a sweep of core resets in
mid-read in `core_reset`; both fail on the previous RTL. The hand-off
SDC files stand alone in their package (commit 01129fd), and in R31's
package each of the twelve loads in its own folder.

The partition's RTL did not change, and its layout is R6's, rebuilt
from an empty build folder in R30 and again in R31 with the same
figures. The top with the new RTL was laid out again from synthesis in
R28 and closed through R29 to R31 (`runs/R31-vrc-rebuild.rst`). R30's
rebuild on a new machine had been laid out on partition views written
before the partition's clock tree existed; since commit 7076b45 the
views come from the finished partition only. The routed stages' retries
also take the nets whose wires pass near a violation (commit 3e3652f);
no route of R31 needed one. The last-misses stage runs twice,
`5_8_drive` and `5_9_drive` (commit 8b81720), the second on the first's
extraction: the first alone left setup -6.3 ps and hold -6.0 ps in
sign-off.

The partition's layout is R6's on its final outline. The top's flow
closes it in scripted stages on the routed database, each restarting
from the one before: repair on extracted parasitics (R11), a routed ECO
of the crossing nets, far gates and wide clock leaves (R12), driver
sizing (R13), three passes of repeaters along the routed wires, each on
the extraction of the pass before, with the far clock leaf buffers moved
to their sinks' middle and the rerouted trunk clock nets kept on M6 and
M7 (R15 to R18), and the last misses twice on the routed wires: strong
drivers, far leaf buffers moved, and hold then setup repaired with the
port budgets' reference register chosen on the extraction (R30, R31).

The early ray termination ECO is a script on the routed partition (`make
eco-vrc_pipe`); the top is reassembled from the frozen top's DEF with
the changed partition's abstract (`make eco-vrc`), and its frozen check
compares the two (`doc/eco.rst`). `make handoff` collects both designs'
views, the ECO databases, both flat timing reports and the change list
(`doc/integration.rst`, section 9); R31's package is listed in
`runs/R31-handoff.sha256`. The table gives each target against its
latest measured figure, with the run and commit that gave it.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Throughput, `slice_cycles` | at most 553 | 529 | sign-off bench, R6 and R10 | met on RTL and gates |
| Partition cells, synthesis | about 24,000 (limit 48,000) | 22,210 | R6, commit f45b846 | met |
| Top cells, synthesis | about 14,000 (limit 28,000) | 16,329 | sign-off R31 (commit 1978b3a's RTL; 16,379 on the previous RTL, R10) | within limit |
| Cells and SRAMs as placed | about 206,000 and 40 | 8 x 25,260 routed partitions + 23,144 routed top cells = 225,224, and 40 SRAMs | R6, R31 (commit 8b81720) | 9.3% over the plan's estimate |
| Setup at SS, partition | WNS 0 | +21.1 ps routed and extracted | R6, commit f45b846 | met |
| Hold at FF, partition | 0 | +3.7 ps routed and extracted | R6, commit f45b846 | met |
| Setup at SS, top | WNS 0 | +17.7 ps (`vox_in_data[84]` to `u_voxel_input.capture_data[84]`); outputs above +109 ps; the flow's own reading +20.6 ps | R31 sign-off, stage `5_9_drive`, commit 8b81720 | met |
| Hold at FF and SS, top | 0 | +2.4 ps at FF (`beam_sample[42]` to `beam_row[32]`'s scan input, in `func` and `shift`), +30.0 ps at SS | R31 sign-off | met |
| Slew and clock slew, top | no pin over the limit | no pin over: worst slew 0.287 ns at SS (`_27636_/C`), clock slew 48.1 ps at TT (`u_voxel_input.capture_data[1]`) | R31 sign-off | met |
| Slew at partition input pins (own check; sign-off does not judge them) | 320 ps, the library's limit at a BUFx4 input | 0 of 1,944 pins over, worst 288.3 ps at `u_pipe7/beam_voxel[28]` | `scripts/target_pin_slew.tcl`, R31 | met |
| Flat timing, eight contexts | no negative slack | setup +9.0 ps at SS (`u_voxel_input.capture_data[84]`), hold +2.4 ps at FF (`beam_row[32]`'s scan input); the boundary paths keep 27.4 ps of setup at SS (top to `u_pipe3`) and 29.3 ps of hold at FF; the one set of partition budgets holds in every copy (+10.7 ps at worst at SS, `pix_ready` in `u_pipe1`); shift hold +2.4 ps at FF with the registers behind the partitions' clock gates timed | `make flat-timing` on R31's databases (commit 8b81720), func at SS, FF and TT, shift at SS and FF: FLAT PASS | met |
| Flat timing, early termination assembly | no negative slack | setup +8.0 ps at SS (`u_voxel_input.capture_data[84]`), hold +2.4 ps at FF (`beam_row[32]`'s scan input); boundary paths keep 27.4 ps of setup and 28.9 ps of hold; the one set of budgets holds in every copy (+10.0 ps at worst, behind `pix_ready` in `u_pipe1` at SS; +13.5 ps behind `cfg_term_threshold[9]` in `u_pipe2` at FF, which the change reads) | `make flat-timing-eco` on R31's databases (commit 8b81720): FLAT PASS | met |
| Clock skew, top against partition registers (DR6) | within 45 ps | -8.3 to +5.1 ps at SS, +5.8 to +22.0 ps at FF (flat) | `make flat-timing`, R31 | met |
| Starting utilisation, with scan flops | 52% | 52.03% | `make targets-vrc_pipe`, R6 | met |
| Channels and side margins | at most 12 um | 11.934 um within rows, 10.530 um between rows | `scripts/target_channels.tcl`, R18 and R31 | met |
| SLVT share | at most 35% | 0.5% partition, 1.0% top (242 of 23,144 cells) | target scripts, R6 and R31 | met |
| Partition port registers against its abstract | within 45 ps | 24.5 ps SS, 15.4 ps FF, 18.4 ps TT | `make targets-vrc_pipe`, R6 | met |
| Top port registers and partitions against the top's mean arrival | within 45.5 ps | finished layout (R31): partition means -1.2 to +6.8 ps, but the top registers facing the partitions -33.7 to +70.7 ps at SS (55.5 ps at FF, 61.2 ps at TT), a cluster on the north-east trunk `net6127`; new layout (R33, not finished): facing registers within -25.1 to +28.6 ps at SS on the clock tree stage's estimate, -47.9 to +36.9 ps on the first extraction of the routed top, -34.9 to +39.0 ps at SS and -29.1 to +25.7 ps at FF on `5_3_eco`'s extraction after the routed stages delayed eight early leaves; the later routed stages, the finish and TT not yet run | `scripts/target_clock.tcl` (`make targets-vrc`'s scripts run by hand), R31; the stages' own checks (`flow/vrc/facing_clock.tcl`), R33, flow commits 233962d (tree stage and route) and 8d0abd0 (routed stages) | missed on the finished layout; open |
| Routing layers | M1 to M6, top to M7 | partition M2 to M6, top M2 to M7, no router violation at either | R6, R31 | met |
| Static IR drop | 0.5% partition, 2.5% top, 3% stacked | 0.43% partition; 1.23% VDD and 1.25% VSS top; 1.66% and 1.67% stacked | sign-off R6 and R31, `scripts/target_ir.tcl` | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with faults and record, figures in `runs/signoff.csv` | first in R6 (commit f45b846); latest in R32 (`--release`, 23.0 minutes) on the tree of commit 9455c90, on the layout rebuilt from an empty build folder, R31's figures | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with lock, faults and levels, figures in `runs/signoff.csv`: the layout of `5_9_drive`; before it, R30's first finish missed `slack` and `clocks`, and R31's finish with `5_8_drive` missed `slack` (setup -6.3 ps, hold -6.0 ps) | R31, `signoff run signoff/vrc.toml --record` and then `--release` (31 passed, record within 2%) on the tree of commit cf7a4a2 (flow commit 8b81720); on the previous RTL last in R27 within `make signoff` at commit 82de959 | met |
| Faults of the project, planted by sign-off | each fails a check of the project's own | 5 of 5 partition, 7 of 7 top, 2 of 2 early termination partition, 4 of 4 early termination top: seven fail the slot hold, deep clip, four-state or start state check while the bench's runs pass them, one (the open slot clock gate) fails slot hold and the bench, and the register file's two faults of the `dropped` flag (a `VOLUME` write during a frame that leaves it clear, a `STATUS` write without bit 1 that clears it) fail the bench's `registers` run | sign-off's `faults` check, R26 (commits 5bd05a3 and d3b98e5) and R27 (commit 191d06e, the stage 21 read flag); on this RTL 5 of 5 at both levels in R28 and R31; the top's 7 of 7 in CI at commit 9455c90 and the early termination top's 4 of 4 in R32 (`--only`, commit 9455c90) | met |
| Bench, coverage, mutants (partition) | pass | lines 100%, branches 97.6%, mutants 30 of 30 and 20 of 20 | R6 sign-off; again in R28 with the bench's nine runs | met |
| Bench, coverage, mutants (top) | pass | lines 99.8%, branches 99.0%, mutants 30 of 30 and 18 of 20 in control logic | R15 to R18 sign-off; again in R28 on this RTL with the bench's nine runs (`--only`, commit 1978b3a) and in R31's full sign-off (lines 99.8%, branches 99.0%, control mutants 18 of 20); with the `registers` run of commit 9455c90 in CI and R32 (`--only`), same figures; early termination top 29 of 30 and 19 of 20 (R32) | met |
| Gate simulation, both levels | pass | pass on the synthesized and the final netlists | R6 and R15 to R18 sign-off; the partition's again in R28 and R31 with the nine runs; the top's on this RTL in R31 (18 of 18) | met |
| Slot register hold (own check) | held in every freeze | 11,562 freeze and 2,144 slot cycles (bubbles), 41,282 and 21,968 (backpressure), no change in a freeze; a copy with the slot enable stuck at 1 fails both runs | `make slot-hold`, R20 (commit e408135); same counts in R27 at commit 82de959 and in R28 at commit 1978b3a | met |
| Clip slice 511 and 512 slices on the RTL (own check) | every pixel equal to the model's | 4,096 pixel beats equal in the workload, backpressure and bubble runs of a 512-slice, two-tile frame with clips up to 511; `slice_cycles` 529.00 at 512 slices; copies saturating the clip at 510, dropping slice 511 or clearing clip bit 8 of a refused init word fail it | `make deep-clip`, R25, commit d86128c, 79 s; again in R28 at commit 1978b3a, same result | met |
| Voxel trip, partition stages (own check) | input register one cycle after the beam ports, resampler one cycle later, no load without a slot | all eight partitions, at least 2,144 slot cycles each (bubbles) and 21,968 (backpressure), no miss; the slot clock ticks exactly at the edges its gate's enable allows; copies with the resampler's or the input register's weights crossed, or with the slot clock gate always enabled, fail both runs at partition 0 | `make slot-hold`, R22; latest in R28 at commit 1978b3a | met |
| Start state of RAM accesses and control outputs (own check) | equal from any power-up state | 9 of 9 bench runs equal from an all-zero and an all-one start: 2,883,415 RAM accesses and 315,249 cycles of control outputs after reset, on the RTL and on both levels' routed netlists, whose accesses and outputs equal the RTL's; the same with the early termination partition and RTL; copies with the classifier's read flag unreset at stage 21 or 24 fail at the class tables of all eight partitions, one with the partition's `tile_init_ready` unreset at the control outputs, and an RTL copy with an extra class table read fails against the netlists (R27) | `make start-state-gates` and `make start-state-gates-eco` on R31's netlists (commit 8b81720); `make start-state` in CI | met |
| Scan shift, every chain | pass | 4 of 4 partition chains, 36 of 36 top chains, on the routed netlists; the same on the early termination partition, alone and in the top, with chain 2 at 886 flops; with the frozen chain file in its place the changed partition fails at chain 2 (R23) | `make scan-shift` and `make scan-shift-eco`, first in R15 and R23; latest in R31 on its netlists (commit 8b81720) | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | `make handoff`: both designs' views (each timing view written in a session of its own), the early termination databases and views, both flat timing reports, the change list and a `SOURCE` file naming the commit, 52 files with checksums; each of the twelve SDC files loads in its own folder and gives its level's constraints | R31 on the tree of commit cf7a4a2 (flow commit 8b81720), `runs/R31-handoff.sha256`; on the previous RTL R27, `runs/R27-handoff.sha256` | met |
| Early ray termination ECO | signed off at both levels | partition SIGNOFF PASS, 30 checks: setup +21.1 ps, hold +4.1 ps (both on frozen paths; the new paths keep +8.0 ps of hold), 88 cells added, none moved, the thirteen threshold flops in scan chain 2, IR 0.43%; `make eco-bench` 5 of 5 (R23); top reassembled on R31's layout: SIGNOFF PASS, 31 checks (setup +17.7 ps, hold +2.4 ps, frozen 8 of 8, faults 2 of 2, drc, lvs, ir 1.25%) | built in R23 at commit d7830e1; partition built again in R28, R30 and R31 with the same figures; R31: `signoff run signoff/vrc_pipe_eco.toml --release` and `signoff run signoff/vrc_eco.toml --record` on the tree of commit cf7a4a2 (flow commit 8b81720); the partition built again and `--release` passed in R32 (commit 9455c90), same figures | met |

Figures before routing are estimates: the wires are not routed, and the
SRAM views are typical only (derated 10%). The routed figures of R6, R10, R15 to R18 and R31
also rest on the typical-only SRAM views for paths through the SRAMs.

No ECO script or patch is retired by the new layout: the top's routed
repair, routed ECO, driver sizing, repeater and last-misses stages are
steps of its flow and run on R33's layout as on R31's. On R33's tree the
routed ECO found no clock leaf over 60 um to split; that part stays in
the stage. The finishing stage's clock ECO stays in it, and the early
termination change is applied to a new layout by the same scripts
(`eco/`).

RTL freeze: the RTL was frozen at commit b41a42c, whose last change added
an assertion that the top's configuration changes only outside frames,
which the multicycle paths of the top's constraints rest on. The top's
ring node and register file changed after it, at commit 1978b3a, on
bench runs that failed (R28); the partition's RTL is unchanged since the
freeze. Later RTL changes need a reason from a report, a review finding
or a failing test.

## Known weaknesses

These were found by runs, probes or reasoning and are not yet fixed.

- Three top-level mutants survive the bench (the draw at commit 86fcf50 left the two beam-register mutants, 111 and 112, and did not draw the third). Two let the top's `beam_row` and `beam_voxel` registers load in cycles without a slot; the partitions read those fields only through registers clocked by the slot clock, which ticks only after a slot, so no port shows a difference outside reset. `make slot-hold` (R20) catches both in its own bench, which reads the slot register by name, but sign-off's mutant builds flatten the design and lose those names, so that bench cannot join them as an extra bench and the two stay survivors there. Since R26 sign-off's `faults` check plants the same fault and sees `make slot-hold` fail it. One moves a reset write in the classifier's composite-flag delay line, which leaves one stage unreset through a core reset; its stale bit can only cause one extra table read for a sample that is never composited. In the draw of every `make signoff` since R26 it is mutant 29, which leaves stage 21 of `u_pipe3` unreset: the top's sign-off sets it aside as RAM accesses that no output uses, and the early termination top's lists it as a survivor. Since R26 the four-state check catches the last stage left unreset, whose flag drives the class table's chip enable; since R27 `make start-state` catches stage 21 left unreset in every partition, which the four-state check passes, and sign-off plants both faults. The mutants check itself still runs the bench alone.
- The backpressure run kills the pixel-queue-count mutant only in partitions 4 to 7, with 21 beats of the first tile left untaken. Stopping at 23 beats, the bound that Specification 4.4 now gives, would catch it everywhere; the run has not been changed.
- Slice 511 and clips above 255 reach the RTL only in `make deep-clip` (R25), which runs outside sign-off's bench, so sign-off's mutants are not drawn against it. R25 found that the bench's eight runs of the time, whose clips stay below 256, pass an RTL copy that clears clip bit 8 of a refused init word shown again; the deep backpressure and bubble runs fail it. The deep case shows beat misalignment only weakly (0 to 4 pixels changed in the model by a beat shifted one column), so the bench's own bubble run stays the test of beat alignment. The early termination partition's sign-off survivor, bit 5 of the compositor's sample index held at 0, is of the same kind: `make deep-clip-eco` runs the deep frame on the changed RTL, and a copy with that fault fails it, but sign-off still lists the mutant as a survivor. Since R26 sign-off plants the clip faults and that index fault as `[[fault]]` entries and sees the deep clip checks fail them, so the deep frame is judged in every sign-off, though still not by the mutants check.
- The four-state check finds only lost resets that leave a control output or a RAM's chip or write enable unknown, with no voxel sent after the reset. `make start-state` (R27) covers traffic after reset, but only in the bench's nine runs and only at the RAM accesses (enable, write and address) and the compared control outputs (each partition's `tile_init_ready`, `tile_busy` and `pix_valid`, the top's `vox_in_ready`, `depth_in_ready`, `pix_out_valid` and bit 7 of `reg_out`); a lost reset that changes only data, or that those runs never expose, is not seen, and it needs the bench's hierarchical names of the partitions' control ports and RAM instances, which both levels' netlists keep.
- `ring_chain` puts the model node in front of the block only, so a block that took a packet meant for the node before it is caught by the header's hop count alone, and the run has no ring reset. The core reset sweep in mid-read runs at one period and one phase of the two clocks; the split between *done* and *timed out* (21 and 4 in R28) moves with the phase.
- The hand-off SDC names the register that `at_mean_arrival` chose in an OpenROAD session at the slow and fast corners with the routed SPEF. Sign-off chooses in its own sessions and may take another register near the mean; `scripts/handoff_sdc.sh` compares the package's files only with the flow's file in the same kind of session.
- The flow's SDC gives paths from `scan_en`, `test_mode` and the reset pin's test bypass eleven core periods, and cuts the test controls into the ring domain; this rests on the tester changing them only at the shift period. Sign-off's mode files hold them by case analysis instead.
- `scan_en` is buffered as a chain of about 23 buffers in series, not a tree.
- The partition's clock insertion delay is 206 ps at SS (R6), against the first estimate of 85 ps.
- Hold at FF inside the partition is +3.7 ps, below the 6 ps that flat timing may take away.
- The top's tree builder keeps its leaf clusters to 12 flops but not to the 30 um diameter it is given (leaves of 12 flops spanned up to 185 um). Since commit 233962d the clock tree stage cuts each wider leaf at its widest gaps into groups that fit, each with its own buffer, and hangs a leaf buffer more than 50 um from its parent's driver from the nearest trunk 20 um nearer (R33). The stage balances the strips' means on the placement estimate; routed, the south strip's leaves came up to 23 ps earlier than that estimate and the north strip's later, so the routed stages delay the early leaves one at a time by a buffer in front of the leaf buffer. No stage repairs a leaf clocked too late: a stage that leaves a facing register later than the window stops. The stages read SS and FF only; TT is read by `make targets-vrc`. The repeater and last-misses stages still move the buffers of leaves over the slew limit to their sinks' middle, which has their parent trunks routed again on M6 and M7; in R31 such a move clocked a sibling leaf 11.3 ps later at FF, the shift that the stages' 10 ps margin and their checks are there for.
- The global router gives no route over the partitions on M7: 3 of 259 long M7 segments of R12 lie over a partition, and the crossing nets detour through the column channels (R12). R16 and R17 mend the slew behind these detours with 1,414 repeaters along the routed wires, not the detours themselves.
- The repeater stage runs three times, each pass selecting on its input's extraction over 290 ps; a net that the third pass's 14 rerouted nets push over is not mended. In R18 the second pass's new wires raised four nets' slew by 19 to 25% through coupling, to 310 to 345 ps, and the third pass took them and one more net over 290 ps; the finished top's worst slew is 0.290 ns at SS, 30 ps under the limit. A second pass selecting from 250 ps (R18's second build) took 108 nets and routed two repeater spans again on M3 alone, planned on the old wires' layers, and lost 20.9 ps of setup: the stage plans spacing on the layers of the wire it reads, not of the wire that the router gives the new nets.
- The partition's Liberty view gives its input pins no transition limit, so sign-off does not judge them; `scripts/target_pin_slew.tcl` does, and R31's worst is 288.3 ps against 320 (R18's 288.5, 316.1 in R17, 9 pins over in R16).
- A second leaf buffer on a wide leaf's parent net delayed a sibling leaf by 25 ps at FF (R15's second attempt), and one among the far sinks on the leaf net itself made the finishing stage's trunk rule buffer the near flops after the last repair (hold -5.6 ps at FF) and clocked far port registers 34 ps late (R17's trials); R17 moves the leaf buffers instead. The repeater stage's first pass repairs hold on placement estimates of the moved leaves' wires, which read 17 ps too optimistic at FF; the second pass repairs it on the routed clock.
- The early termination top's database is read again from the frozen top's DEF (R20), so it holds no routing guides or pin access data; a later routed ECO at the top would have to start from the frozen database instead.
- Global routing estimates the long wires into the bottom row 100 to 150 ps short at SS, so repair on those estimates leaves setup and slew misses after routing (R9, R10). R9 and R10 differ only in the grid and their routed slack by 67 ps on the same placement.
- The early termination script picked the register that the partition's port budgets count from on clock arrivals without wires up to R24, since it read the SDC before the frozen SPEF, and read the threshold ports' hold 1.8 ps off sign-off's reading (R23, R24: `cfg_term_threshold` at FF +6.90 ps against +7.99 ps with the register picked on extracted arrivals, which sign-off's +8.0 ps matches). Since commit bcacff1 it reads the SPEF first; its result in R25 is byte for byte R23's. The top's routed stages up to the third repeater pass, and the finishing stage of both levels, still read the SDC before their parasitics, so they take the port budgets' reference register on clock arrivals without wire delay: in R30 it came 24 ps earlier at SS than sign-off's, and sign-off found setup behind `pix_out_ready` 21.9 ps short, with that input's seven hold buffers sized against the early reference. Since commit 44a1687 the last routed stage, `5_8_drive`, reads the SDC after the extraction and repairs setup to a 20 ps margin over the whole top, not only on port paths; the earlier stages were left as they are, and the finishing stage's own timing report still reads the early reference (in R31 +20.6 ps, against sign-off's +17.7 ps). In R31 a one-corner session read the stage's reference register within 1 ps of sign-off's, and the stage's own miss came from its repairs on placement estimates, which its second run (`5_9_drive`) reads on the extraction. Flat timing takes its mean over every register of the top and its partitions, 9.5 ps later again than sign-off's in R30.
- Flat timing's shift sessions up to R23 left the registers behind the partitions' clock gates untimed (R24); their earlier shift figures cover the top's registers and the copies' ungated ones only. The script's stop on a clock gate count other than three a copy was seen to fail in R25, on scratch copies of the partition netlist and SPEF with a fourth gate on the `scan_en` tree.
- The flat timing's budget split counts the port net outside the copy. Flat hold at FF is +2.4 ps in R31, on the top's scan input `beam_row[32]` that sign-off also reads at +2.4 ps (+3.3 ps inside the partition in R16 to R18), a thin margin; the worst budget, +10.7 ps inside `u_pipe1` behind `pix_ready` at SS (R31), was +9.9 ps in R18, +7.3 ps in R17 and -0.8 ps in R15. Flat setup at SS is +9.0 ps in R31, at the top's input `vox_in_data[84]`, against sign-off's +17.7 ps, since flat timing takes its mean over every register.
- The top's LEF view takes the M9 straps as its supply pins, created only in the view-writing session; the top database has no supply ports, since the bumps feed it.
- The finishing stage's stop on violations after its clock ECO is tested only on its count (`tests/drc_count`); neither level has taken the clock ECO since it was added (R19).
- The GDS's dates are zero and the SPEF's date is empty since R20, so finishing an unchanged database again gives the same files; the hand-off views carry no date of writing. Since R25 the package's `SOURCE` file names the commit that it was made from.
- The repeater stage routes again after a stop with DRT-1231 or on violations, with the nets in and near each violation on widened guides, up to five routes (R29; the rule since R31 is below). With cells padded and widened guides from the first route, kept off the partitions' blocked layers and on the gcell grid, R29's first pass routed clean in one route, so the retry itself has not yet been seen to end clean in the stage: alone it stalled at 181 after a scratch trial of the same guides had ended clean, and with unclipped widened guides the second route stalled at 6 after the first left 4. The widened guides' pieces were once cut off the gcell grid and the router stopped with a library error; that this was the cause is likely, not shown. The global router still counts the M3 and M5 pads of the strip's via stacks as a part of a gcell's capacity at most, so its guides can run up a blocked column; region adjustments over the straps did not move such a guide (R29), and the widened guides are the stage's only answer. On the layout rebuilt in R30, which was laid out on partition views without the partition's clock tree, the retry left a short on M6 between `repeat_net_13004` and the obstruction of `u_pipe1` in place, so the first pass stopped: keeping the widened guides off the partitions' blocked layers does not keep the router's wire off them while the net keeps its global guides on a gcell that a partition's edge cuts, and a retry of the violating net alone leaves its neighbours' wires where they were. Since R31 the retries (`flow/vrc/reroute.tcl`, shared by the repeater passes, both runs of the last-misses stage and, since R33, the repair and driver-sizing stages) also take every signal net whose wire passes within 2 um of a violation, give a net without a partition pin guides that end at the last whole gcell outside each partition on the blocked layers (its own pins' gcells open on every layer), and widen both windows after a route that leaves no fewer violations, stopping after two such routes. This has run only in a scratch session on R31's `5_route.odb` with the router replaced by a stub that reported R30's short (56 nets taken, no guide of theirs on a blocked layer over a partition); every route of R31's rebuild, on the finished partition's views, ended clean in one route. In R33 `5_2_repair`'s first route stopped with DRT-1231 on the scan input of `beam_fx[47]`; the retry routed that pin's net again on widened guides, and the second route left no violation. The retry after violations left by a completed route has still not run in a real route.
- The stages' checksum files are written in place (`STAGE.sum.new`) by every make that evaluates them, so two makes started together can misjudge a stage: in R31 two makes started in the same second and one of them ran the top's floorplan again (its database came out the same). Run one make at a time on a build folder.

## Tools

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off and the only source of SIGNOFF PASS; Yosys
with `read_slang`; OpenROAD with OpenSTA; Verilator; Icarus Verilog; KLayout
with its Python module (`$PYTHON_EXE`); Python 3 with NumPy; and the ASAP7
platform of the OpenROAD flow scripts under `$FLOW_HOME`, used where it lies.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the finishing stage's route violation count
(`tests/drc_count`), the four-state check, the slot register hold check
(`tests/slot_hold`), the deep clip check (`tests/deep_clip`), the start
state check (`tests/start_state`), the bench with coverage and mutants at both levels
through `signoff run --only lock,design,bench,coverage,mutants`, with `faults` added at the top, the
partition flow through global placement with its floorplan check, the
partition views, the top's synthesis, and `signoff run --early` on both
levels.

| Target | What it makes |
|---|---|
| `make place-vrc_pipe` | partition synthesis, floorplan and global placement |
| `make check-vrc_pipe` | the placed partition held to the floorplan and scan targets |
| `make abstract-vrc_pipe` | partition LEF and Liberty for each corner |
| `make place-vrc` | top synthesis, floorplan, power grid and global placement |
| `make final-vrc_pipe` | partition clock tree, routing, fill, GDS and extracted timing |
| `make final-vrc` | top clock trunk and trees with the leaves cut to 30 um and far leaves on the nearest trunk, the facing registers' clock window checked at that stage and in every routed stage, routing, repair on extracted parasitics (`make repair-vrc`), the routed ECO of crossing nets and clock leaves (`make eco-route-vrc`), driver sizing on its extraction (`make size-vrc`), repeaters along the routed wires with far clock leaf buffers moved (`make repeat-vrc`), a second and a third repeater pass, each on the pass before's extraction (`make repeat2-vrc`, `make repeat3-vrc`), the last misses on the third pass's extraction: strong drivers, far clock leaves and setup against the port budgets' reference chosen on the extraction (`make drive-vrc`), fill, GDS and extracted timing |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, in `build/handoff/`; each SDC file stands alone, with its port budgets against the register that `at_mean_arrival` chose on the routed block, and is read again from its folder (`scripts/handoff_sdc.sh`) |
| `make flat-timing`, `make flat-timing-eco` | flat timing of the top with its eight partitions, closed design and early termination assembly, run again only when an input changes |
| `make handoff` | the package for chip integration in `build/handoff/`: both designs' views, the ECO databases, the flat timing reports, the change list and the integration documents, with checksums |
| `make signoff` | both levels to GDS, `signoff run --release` at both levels, the project's own checks, the early termination ECO at both levels with its sign-off and flat timing, then `make handoff` |
| `make targets-vrc_pipe`, `make targets-vrc` | the targets that sign-off does not measure: utilisation, SLVT share, channels, clock arrival at port registers, IR split, slew at the partition input pins |
| `make scan-shift` | shift through every scan chain of both routed netlists |
| `make scan-shift-eco` | the same with the early termination partition, alone and in the top |
| `make fourstate` | four-state reset check of the RTL and both netlists in Icarus: control outputs and every RAM's chip and write enables |
| `make slot-hold` | the top's slot register held through every freeze, and each partition's two stages of the voxel trip (input register, then the resampler's first stage on a slot and no load without one, and the slot clock ticking only on its gate's enable), on the RTL in Verilator |
| `make deep-clip` | a 512-slice, two-tile frame with clips up to slice 511, written from the model, through the bench's workload, backpressure and bubble runs on the RTL in Verilator |
| `make deep-clip-eco` | the same on the early termination RTL, with `TERM` at zero |
| `make start-state`, `make start-state-eco` | the bench's nine runs from an all-zero and an all-one start on the RTL in Verilator, with every RAM access and the control outputs after reset compared; the second on the early termination RTL |
| `make start-state-gates`, `make start-state-gates-eco` | the same runs on the RTL and on both levels' routed netlists, which must also equal the RTL's accesses and outputs; the second with the early termination partition and RTL |
| `make eco-bench` | the testbench on the RTL with the early termination patch applied to a copy, with the change's own cases |
| `make eco-vrc_pipe` | the early termination change merged into a copy of the routed partition, with its fill, GDS, SPEF and views, in `build/eco/vrc_pipe` |
| `make eco-vrc` | the top reassembled with the ECO partition, in `build/eco/vrc` |
| `make picture-LEVEL` | a small PNG of the placed level (`PICTURE_STAGE=6_final` for the finished one) |

`python3 model/gen_cases.py` regenerates the bench's cases in
`tests/cases/` from the reference model; `--only deep --out FOLDER`
writes the deep clip case, which is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `pipe/`, and `common/` wrappers of SRAMs, clock gates and synchronizers |
| `tb/` | the top-level bench |
| `model/` | the bit-exact reference model, the case generator and the model tests |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the scripts of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, budgets, integration notes and the review table |
| `runs/` | run table and records |
| `scripts/` | the floorplan check, the target scripts, flat timing, the hand-off SDC and the layout picture |
| `tests/` | the faults that sign-off plants (`tests/faults/`), the four-state reset check, the scan shift check, the slot register hold check, the deep clip check, the start state check, the kit cell models for netlist simulation (`tests/common/`) and the route violation count's test |
