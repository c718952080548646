.. ------------------------------------------------------------------
.. R15-vrc-repeaters.rst  Repeaters along the top's routed wires
.. ------------------------------------------------------------------

===============================================
R15 Repeaters Along the Top's Routed Wires
===============================================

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
  whole ``signoff run signoff/vrc.toml -j 11`` (section 6).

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

6 Flat timing and scan shift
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

``make scan-shift`` passed: 4 of 4 partition chains and 36 of 36 top
chains shift through the routed netlists.

7 Whole sign-off
================

See section 8 for the whole run's result.

8 Next
======

- Give each repeated net a strong driver or a first repeater beside a
  weak one, and one tie cell beside each partition pin that a constant
  drives.
- Split the wide clock leaves by a buffer between the leaf driver and
  its far sinks, or by moving the sinks, without routing their parent
  net again.
