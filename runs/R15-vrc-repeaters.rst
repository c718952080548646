.. ------------------------------------------------------------------
.. R15-vrc-repeaters.rst  Repeaters along the top's routed wires
.. ------------------------------------------------------------------

=======================================================
R15 and R16 Repeaters Along the Top's Routed Wires
=======================================================

1 Runs
======

The build folder was empty again, so both levels were rebuilt from the
committed files with the thread counts that the Makefile pins. The run
was ``make final-vrc_pipe abstract-vrc_pipe`` (partition synthesis to
GDS in 13 minutes), then ``make final-vrc``, which now ends in a new
stage, ``5_5_repeat`` (``flow/vrc/routed_repeat.tcl``), between the
driver sizing and the finishing stage. The top's stages took: floorplan,
placement and clock tree 4 minutes, global routing 6, detailed routing
42, repair on extracted parasitics 22, routed ECO 23, driver sizing 23,
repeaters 23 and finishing 1.

Sign-off runs:

- ``signoff run signoff/vrc_pipe.toml -j 4``: SIGNOFF PASS, 28 checks,
  with R6's figures (setup +21.1 ps, hold +3.7 ps); not recorded again.
- ``make eco-rtl eco-vrc_pipe`` and ``signoff run
  signoff/vrc_pipe_eco.toml -j 4``: SIGNOFF PASS, 29 checks, setup
  +19.9 ps and hold +2.8 ps, as recorded at commit 188ce65.
- ``signoff run signoff/vrc.toml --only
  slack,electrical,clocks,parasitics,corners,equiv -j 8 --out
  build/signoff/vrc-timing`` on the finished top (2 minutes), and the
  whole ``signoff run signoff/vrc.toml -j 11`` (section 8), on R15 and
  again on R16.

Paths through the partitions' SRAMs rest on their typical-only views,
derated 10%, so the slack figures below are estimates on those paths.

2 Driver sizing repeated R13
============================

The stages up to ``5_4_size`` gave R11's, R12's and R13's figures again.
The repeater stage's own report of its input (``5_5_repeat_before``,
on ``5_4_size``'s extraction) reads::

    setup_wns_ps   -7.1
    setup_tns_ps   -63.1
    hold_wns_ps    2.2

These are R13's sign-off figures to the tenth of a picosecond.

3 Why repeaters
===============

R13's remaining slew misses sat at repeater inputs behind nets that
detour through the column channels, where a stronger driver cannot
help (``R12-vrc-eco.rst``). A new check of the project's own,
``scripts/target_pin_slew.tcl`` (run by ``make targets-vrc``), holds the
partition input pins, which the partition's timing view leaves without
a transition limit, to the 320 ps that the library gives the input of
the BUFx4 that the partition's budgets assume. It failed, as it should,
on the routed top before repair and on the sized top:

=========================  =======================  =====================
Database                   Pins over 320 ps         Worst
=========================  =======================  =====================
``5_route``                1,185 of 1,944           1,890.4 ps
``5_4_size`` (R13)         956 of 1,944             2,276.3 ps
``6_final`` (R15)          25 of 1,944              1,034.8 ps
=========================  =======================  =====================

4 The repeater stage
====================

The stage reads each selected net's routed wire as a graph of its
segments, joins the wires that reach one pin at different access points,
and finds each load's path from the driver along the route that the
router took. Going out from the driver, a BUFx12f goes where the Elmore
delay of the wire behind it, estimated from each layer's resistance and
0.2 fF/um, reaches 25 ps; it drives every load beyond that point. A
signal net is selected when any input pin on it, partition pins
included, sees more than 290 ps at SS. Hold, then setup, are repaired
on the estimates of the new nets and the extraction of the rest; only
the new and resized cells move, and only their nets are routed again.

The stage ran three times:

1. It stopped in setup repair with ``GRT-0703`` (no segment reaches the
   pin position), one iteration after a buffer removal had joined two
   routed nets under the incremental global router. Setup repair in this
   stage now skips buffer removal.
2. It also split four clock leaves, as the routed ECO does, by a second
   leaf buffer on the parent net. Routed and extracted, that run missed
   hold at FF by 18.7 ps (-702.2 ps in all) and setup at SS by 5.7 ps:
   the parent net ``clknet_4_7__leaf_clock_north_net`` took a split
   buffer, was routed again, and its leaf ``clkbuf_leaf_85`` went from
   60.5 to 85.7 ps of stage delay at FF, so that every register behind
   it captured late. The stage now lists such leaves and changes none.
3. R15: 472 signal nets selected, 471 given 1,362 repeaters (one net's
   wire needed none by the estimate), 1,376 cells added or resized,
   1,861 nets routed again, no router violation after 19 minutes of
   detailed routing.

A trial of the stage on ``5_2_repair`` in a scratch folder outside the
build folder (675 nets, 1,432 repeaters, eight clock leaves split) routed
without violation, but its finishing stage there reported setup at
-1,379 ps; the cause was not looked for, and the trial fed nothing
into R15.

5 Figures
=========

=========================  ================  ================
Figure                     R13               R15
=========================  ================  ================
Setup at SS, flow          -7.1 ps           +6.8 ps
Hold at FF, flow           +2.2 ps           +4.0 ps
Setup at SS, sign-off      -7.1 ps, 11 ep.   +22.9 ps
Output setup at SS         +51.3 ps          +116.2 ps
Hold at SS / FF, sign-off  +29.7 / +2.2 ps   +29.7 / +4.0 ps
Slew pins over, SS         24                12
Slew pins over, TT / FF    16 / 16           7 / 5
Worst slew at SS           0.767 ns          0.515 ns
Clock slew at TT           75.2 ps, 4 pins   84.4 ps, 7 pins
Partition pins over 320    956               25
=========================  ================  ================

The flow's figures come from the finishing stage's own extraction, the
sign-off's from its own; both time the same worst setup path
(``rotation[0]`` to ``beam_voxels[63]``). The sign-off's setup, output
and hold checks pass at every corner in both modes; parasitics, corners
and equivalence pass.

The worst slew left, ``repeat_buffer_10389/A`` at 0.515 ns, sits on
``tile_start[6]``: its INVx1 driver in the north strip drives 36 fF of
wire to the first repeater, 126 um away. The stage spaces repeaters by
wire delay alone and keeps each net's own driver. The other eleven pins
were not examined one by one.

Of the 25 partition pins over 320 ps, 16 are ``cfg_pipe_index`` inputs
of seven partitions, driven by one TIELOx1 and one TIEHIx1 for the whole
top; the stage leaves tie nets alone. The other nine are signal pins up
to 462.8 ps (``u_pipe5/beam_voxel[16]``).

The clock slew got worse, from 75.2 ps on 4 pins to 84.4 ps on 7, with
the same worst pin (``beam_row[47]``); the clock leaves were not
changed, so the repeaters' new wires beside them are the likely cause,
which was not examined.

.. image:: R15-vrc-final.png

6 R16: strong drivers and tie cells
===================================

R16 ran the same stage with two additions, again from ``5_4_size``
(``make final-vrc``): each repeated net's own driver, if a buffer or
inverter weaker than BUFx12f or INVx8, takes BUFx16f or INVx8, and any
other driver gets a repeater beside it; and each load of a constant that
lies more than 20 um from its tie cell gets a tie cell of its own beside
it. The stage resized 9 drivers, inserted 1,367 repeaters (5 of them
beside drivers), added 22 tie cells on the two constant nets over the
slew limit, changed 1,412 cells and routed 1,897 nets again, with no
router violation.

=========================  ================  ================
Figure                     R15               R16
=========================  ================  ================
Setup at SS, flow          +6.8 ps           +7.6 ps
Hold at FF, flow           +4.0 ps           +4.2 ps
Setup at SS, sign-off      +22.9 ps          +21.7 ps
Hold at FF, sign-off       +4.0 ps           +4.2 ps
Slew pins over, SS         12                9
Slew pins over, TT / FF    7 / 5             6 / 6
Worst slew at SS           0.515 ns          0.456 ns
Clock slew at TT           84.4 ps, 7 pins   86.4 ps, 7 pins
Partition pins over 320    25                9
Worst partition pin slew   1,034.8 ps        493.3 ps
=========================  ================  ================

The tie cells took every ``cfg_pipe_index`` pin under the limit, and
``tile_start[6]`` left the list. The worst slew is now on a net that
the stage did not select: ``net9441``, a BUFx16f (``wire9442``) with
14 ps at its output and 455 ps at its one load, the pixel gather's
``capture_data[19]`` register. The stage selects on the sized top's
extraction, where that pin stood at 339 ps or less in R15 and under the
290 ps selection here; its route changed when the nets around it were
routed again. The other pins over are repeater inputs at up to 356 ps.

.. image:: R16-vrc-final.png

7 Flat timing and scan shift
============================

``make flat-timing`` (``scripts/flat_timing.sh``, two threads) timed
both final netlists with their extracted parasitics, the partition in
all eight copies, in func at SS, FF and TT and in shift at SS and FF::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          21.1      29.7     172.2      63.0      -0.8      32.8   120  FLAT FAIL
    func   fast         148.8       3.3     408.7      20.7      15.0      16.8   109  FLAT PASS
    func   typical      111.3      16.4     328.0      38.8      23.1      16.3   109  FLAT PASS
    shift  slow        3225.3      29.7    4369.5      63.0      31.1      32.8    79  FLAT PASS
    shift  fast        3336.4       4.0    4584.9      20.7      15.1      16.8    69  FLAT PASS

The whole design meets setup (+21.1 ps at SS) and hold (+3.3 ps at FF)
flat, where R10 missed setup by 162.0 ps; every boundary path keeps at
least 172.2 ps of setup and 20.7 ps of hold. The one set of partition
budgets breaks in one place: the part inside ``u_pipe7`` behind its
``tile_start`` input has -0.8 ps at SS, the input whose INVx2 driver
leaves 382.3 ps of slew at the pin (section 5). The top's registers and
the copies' registers they feed arrive within 32.8 ps of each other at
SS (DR6 allows 45). The ring wrap and turn keep at least 307.2 ps of
setup and 214.2 ps of hold.

On R16 the same run passed in every mode and corner::

    mode   corner       setup      hold bnd_setup  bnd_hold    budget      skew     s  result
    func   slow          21.1      29.7     176.6      65.5       6.8      24.2   106  FLAT PASS
    func   fast         150.0       3.3     404.4      18.2      15.0      12.0   118  FLAT PASS
    func   typical      113.2      16.6     322.7      33.9      23.1       9.2   113  FLAT PASS
    shift  slow        3226.1      29.7    4364.7      65.5      31.1      24.2    85  FLAT PASS
    shift  fast        3337.0       4.2    4581.1      18.2      15.1      12.0    80  FLAT PASS

``u_pipe7``'s ``tile_start`` budget rose to +6.8 ps once its driver was
strong, the skew between the top's and the copies' registers fell to
24.2 ps at SS and 12.0 ps at FF, and the ring wrap and turn keep at
least 318.2 ps of setup and 222.0 ps of hold.

``make scan-shift`` passed on R15 and on R16: 4 of 4 partition chains and 36 of 36
top chains shift through the routed netlists.

8 Whole sign-off
================

``signoff run signoff/vrc.toml -j 11`` on R15 took 19 minutes and ended::

    PASS  drc          3 of 3 items passed, 1146 s
            note: the deck ran on 245 of the die's 1222 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN vrc (not signed off): 27 passed; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every check passed except the two pending misses (electrical, clocks)
and the record, which waits for a pass: lvs, ir (1.23% on VDD, 1.25% on
VSS), routing (no open, short or rule violation), bench, coverage (lines
99.8%, branches 99.0%), mutants (30 of 30, control 18 of 20, the two
survivors of the README), gate simulation, crossings and the rest. The
top's cells as placed number 22,579; its power on the workload is
320.5 mW, of which 306.2 mW in the partitions' views.

``make targets-vrc`` then passed every target but the new one: SLVT
share 0.1% (31 of 22,579 cells), channels 11.934 um within rows and
10.530 um between them, port registers and partitions within 44.2 ps of
the top's mean arrival at SS (window 45.5), IR drop stacked with the
partition's 1.66% on VDD and 1.67% on VSS; partition input slew failed
(section 5).

R16's whole run (``signoff run signoff/vrc.toml -j 11``, 20 minutes)
ended the same way, ``SIGNOFF OPEN vrc (not signed off): 27 passed;
open: clocks, electrical, record``, with drc in 1,181 s, IR drop 1.23%
on VDD and 1.25% on VSS, 22,605 cells placed at the top and 320.5 mW.

``make eco-vrc`` reassembled the early termination top for the first
time (about a minute), and ``signoff run signoff/vrc_eco.toml`` was run
on R15's copy in 26 minutes: ``SIGNOFF OPEN vrc_eco (not signed off):
27 passed; open: frozen, clocks, electrical, record``. Its frozen check
stops on a start database equal to the final one (``frozen.start is the
final layout itself``), which ``signoff/pending`` lists as a tool row,
with the reassembly script's byte comparison standing in (seen to fail
on a copy with one line added to the DEF); its electrical and clock
misses are the frozen top's. The same pair of commands on R16's top
(``signoff run signoff/vrc_eco.toml -j 11``, 27 minutes) ended the
same way: ``SIGNOFF OPEN vrc_eco (not signed off): 27 passed; open:
frozen, clocks, electrical, record``, with setup +21.7 ps and hold
+4.2 ps.

9 Next
======

- Run the repeater stage a second time on its own extraction, for the
  nets whose routes changed under it.
- Split the wide clock leaves by a buffer between the leaf driver and
  its far sinks, or by moving the sinks, without routing their parent
  net again.
