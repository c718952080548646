.. ------------------------------------------------------------------
.. R28-ring-top-rebuild.rst Ring fixes, top laid out again
.. ------------------------------------------------------------------

=============================================
R28 Ring Hop Count, Read Data and a New Top
=============================================

1 Ring hop count
================

The ring node decremented the hop count of a header only when it was
not zero, as Ports and Registers 3.1 then said, so the addressed node
forwarded its header with the count still at zero. In a ring of more
than one node every node behind the addressed one performed the same
access and overwrote the answer in bytes 8 to 12. Commit 1978b3a has
every node decrement the count of each header it passes on, 0 wrapping
to 31, which is the only change in ``vrc_ring_node``. Ports and
Registers 3.1 and Integration Notes 6 state the rule in the RTL's
words (commit 247ef64).

The bench's ring master now checks every returning header against the
number of nodes in the ring, an addressed packet's included, and the
new run ``ring_chain`` puts a behavioural node written from Ports and
Registers 3.1 (``tb/vrc_tb_ring_node.sv``) between the master and the
block for the whole run. It reads and writes the model node at hops 0,
the block at hops 1, and nodes behind the block at hops 2, 5 and 31,
and checks both nodes' registers and the model node's access count.
On the previous RTL (both top files taken from commit 4a62e7a into a
scratch copy)::

    ring_chain  error: reg_out in ring cycle 32 is a0, expected bf
    registers   error: reg_out in ring cycle 30 is a0, expected bf

2 Read data through a core reset
================================

The register file reset ``read_data`` with the core reset, on the same
edge as ``acknowledge``. The node's acknowledge synchronizer still
showed the old level for up to two ``reg_clk`` cycles, so the node
loaded the cleared data and answered *done* with zero. ``read_data``
now has no reset (commit 1978b3a). It is read only under the
acknowledge, and the reason of the top's qualified crossing says so in
both sign-off configurations.

``core_reset`` gained a sweep: ``DEPTH`` is written with 0x12345678,
read, and ``rst_n`` falls 0 to 12 ns in 0.5 ns steps after the
``reg_clk`` edge that raises the read's request, for 12 core cycles.
Each of the 25 answers must be *done* with the value or *timed out*
with zero data, and both must occur. With only the previous register
file::

    error: read with a core reset 2.0 ns after its request answered status 01, data 00000000; expected 01, 12345678 or 03, 0
    note: reads with a core reset in mid-access answered 6 done, 4 timed out

With the change the note reads ``21 done, 4 timed out``. Every run of
the bench passes on the new RTL, and ``signoff run signoff/vrc.toml
--only lock,design,bench,coverage,mutants,faults`` passed (bench 13 of
13, lines 99.8%, branches 99.0%, mutants 30 of 30 and 18 of 20 with
the two beam-register survivors, faults 5 of 5). The start state check
runs ``ring_chain`` too (9 of 9 runs); the run makes no RAM access.

3 Hand-off SDC
==============

The hand-off views copied ``constraints/NAME*.sdc``. Each mode file
sourced ``constraints/NAME.sdc`` by its path in the repository, and
that file sourced the sign-off tool's helper from its installation, so
in the package every file stopped at its first ``source`` line.
Commit 01129fd writes the package's files with ``scripts/handoff_sdc.sh``
in ``make views``. For each mode an openroad session reads the flow's
file on the routed database with its SPEF at the slow and fast corners
and records the register that ``at_mean_arrival`` chose for each clock.
The package file holds the base constraints inline, each budget as
``-clock CLOCK -reference_pin PIN``, and ``set_propagated_clock``. A
second session reads it from inside the package folder, and its
``write_sdc`` must equal the flow file's exactly.

On the routed partition the check fails the previous package's mode
file and a package file with the budget share raised from 0.6 to 0.61::

    Error: vrc_pipe.func.sdc, 8 couldn't read file "constraints/vrc_pipe.sdc": no such file or directory
    < set_input_delay 545.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_shader.half_low[0][11]$_DFF_P_/CLK}] [get_ports {beam_b[0]}]
    > set_input_delay 554.4900 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_shader.half_low[0][11]$_DFF_P_/CLK}] [get_ports {beam_b[0]}]

Plain ``sta`` also read the partition's three files from the package
folder. The top's files were tried on its clock tree database without
parasitics before the routed top existed, and gave the flow file's
constraints in all three modes.

4 Both levels from an empty build folder
========================================

The build folder was empty at the start of the run, so both levels were
built again from commit 1978b3a's files with the flow unchanged. The
partition's RTL did not change, and its stages gave R6's figures again
(synthesis 22,210 cells, routed and extracted setup +21.1 ps at SS and
hold +3.7 ps at FF, 0 violations). Its release sign-off
with the new bench, ``signoff run signoff/vrc_pipe.toml --release -j 6
--out build/signoff/pre_vrc_pipe`` at commit 01129fd, ended in ``SIGNOFF
PASS vrc_pipe: 29 passed``, record 17 of 17 within 2% of
``runs/signoff.csv``. The early termination partition was built again
beside it (setup +21.1 ps, hold +4.1 ps, as in R23).

The top's synthesis gives 16,329 cells, 50 fewer than R10's, since the
32 read data flops lost their reset. The floorplan is R18's. Each stage
of the top's flow ran on the new netlist:

========================  =====================  =====================
Stage                     Setup WNS at SS, ps    Time
========================  =====================  =====================
Placement                 +23.2                  15:53 to 15:55
Clock tree, built tree    -184.1                 to 16:00
Global route, repaired    -76.8 (overflow 0)     to 16:14
Detailed route            0 violations           to 17:21
Repair, extracted before  -146.4                 to 17:51
Routed ECO, before        -113.9                 to 18:18
Driver sizing, before     -82.7                  to 18:43
First repeater pass       -59.8 before           from 18:43
========================  =====================  =====================

Each "before" figure is the stage's reading of the previous stage's
result on its own extraction. In R18's build the same readings were
-35.6 ps after the repair (R11), -33.7 ps after the routed ECO (R12) and
-7.1 ps after sizing (R13), so the new placement leaves the stages 50 to
80 ps more to mend. The worst path after the repair runs from the
pixel gather's ``ready_delayed`` register to ``pix_ready[0]`` through
two long wires (163 ps at ``wire6160``) and an AOI211 with 220 ps of
input slew; after sizing the worst are a beam row register into
``u_pipe6`` (-59.8 ps) and ``pix_out_ready`` (-18.5 ps).

The first repeater pass added its repeaters and routed the changed nets
again. The incremental detailed route stopped with ``DRT-1231`` on
``u_pixel_gather.beat_sent$_SDFF_PN0_/SE``, and the stage routed that
net again. The second route stayed at 174 violations through its
iterations, and the stage destroyed the wires of the 173 signal nets
in them for its last route::

    Short 81, Lef58CutSpacingTable 42, Lef58EolKeepOut 28, Metal Spacing 17, Lef58SpacingEndOfLine 6
    46 of them against VDD or VSS

They lie between y = 220 and 260 um, in the north strip and at the top
row's north partition pins, from x = 80 to 320 um
(``runs/R28-vrc-size.png``, the sized top before the pass, shows the
strip filled across the die). The strip holds the voxel input, the
crossbar and slot registers, the configuration copies and the ring, and
the pass adds its repeaters there beside the routed ECO's and sizing's
changes.

The last route ended with the same 174 violations at the same places,
and the stage stopped at 19:54::

    Error: routed_repeat.tcl, 846 detailed route left 174 violations, listed in build/vrc/reports/5_5_repeat_drc.rpt

Of the 46 against a supply, 29 are shorts on M3 between y = 237.8 and
251.6 um, each a signal wire of the strip (repeater nets such as
``repeat_net_10916`` over 2.7 um, ``beam_b[19]``, ``cfg_shade[1]``)
across a VDD or VSS shape, and 11 are M2 spacing misses of the north
clock tree's nets to the rails. Three shorts of ``net4700`` lie on M3
at the die's south edge. The same kind of short, three of them on M3 at
an M7 strap's via stacks, stopped R17's trials, where swaps of
threshold voltage moved the wires. Here the spots are 135, spread over
the strip, and a route of the same nets again reproduces them, so a
further route cannot mend them. The likely causes are the strip's
density after the routed ECO, sizing and the pass's own repeaters, and
the supply shapes that the via stacks of the strip's grid leave on M3;
neither was measured before the session ended. No later stage of the
top ran, and no change of the flow was tried.

5 Where the pixel gather sits
=============================

The plan puts the pixel gather in the south strip, beside the bottom row's
pixel ports and the ``pix_out`` pins, with the top row's pixel ports on
the row channel. The top's placement has no region for it. In this
run's placement (``3_place.odb``) 804 of its 962 cells lie in the south
strip, 138 in the row channel and 20 in the north strip: the 13 flops
of ``beats_owed``, ``beat_sent``, ``gen_buffer[0].ready_delayed`` and
five ``capture_data`` flops. ``ready_delayed`` of buffer 0 stands at
y = 251 um and feeds ``pix_ready[0]`` in the south strip, which is the
worst path after the repair (-113.9 ps), and ``beat_sent`` stayed at
y = 245.7 um after sizing, where the first repeater pass stopped on its
SE pin. In R18's placement the gather was not measured.

Two trials on a scratch copy of the floorplan database, not committed,
fenced every gather cell with an ODB region and group before global
placement, first below y = 129.6 um, then below 236 um, which leaves
out only the north strip. The placement then read setup at SS of
-135.3 ps and -737.7 ps (``top_internal``) against +23.2 ps without
the fence. In both every gather cell lay between the strips; in the
second they spread from y = 19.9 to 235.2 um with the median at 37.3 um
and x from 142 to 305 um, over the partitions' outlines, so the global
placer does not keep a group to its region's free sites. A fence is therefore not the fix
as it stands; keeping the counter and its handshake beside the
sequencer, or placing the stray flops after global placement, was not
tried.

6 Not run at this commit
========================

The top's later stages, its sign-off, the reassembled early termination
top and its sign-off, both flat timing reports, the targets and own
checks on the routed netlists, and ``make views`` and ``make handoff``
with the new SDC files have not been run on the new RTL. The hand-off
SDC of the top was tried only on the clock tree database, without
parasitics.
