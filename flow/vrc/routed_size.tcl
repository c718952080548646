# ------------------------------------------------------------------
# routed_size.tcl         Driver sizing on the routed top after its ECO
# ------------------------------------------------------------------

# After the routed ECO (5_3_eco) the nets that cross a partition row run
# on M6 and M7 but detour through the column channels, since the global
# router gives them no route over the partitions; their weak drivers
# (BUFx2 and INVx2 from placement) then leave slews up to 0.5 ns at SS.
# This stage gives each such net a strong driver, on the extracted
# parasitics of 5_3_eco:
#
# - a buffer or inverter that drives it takes BUFx16f or INVx8, unless
#   it is that strong already;
# - any other driver, a partition pin among them, gets a buffer of that
#   cell beside it, which takes all its loads;
# - a clock leaf buffer whose sinks see too much slew takes the same
#   strong buffer;
# - nets whose wire alone sets the slew are counted, not mended.
#
# Hold is mended after the changes. Only the resized and new cells move
# in legalisation, and only their nets are routed again, by the
# incremental global and detailed routers.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/vrc/reroute.tcl
source flow/vrc/facing_routed.tcl

# The routed stages run on 12 threads, pinned so that each repeats
# exactly; their detailed routes take most of their time.
set_thread_count 12

# Selection limits at SS: a signal net is taken when a pin on it sees
# more slew than slew_select, or when it carries a path with less setup
# slack than setup_select and spans more than min_span. A clock leaf is
# taken when a sink sees more than clock_slew_select.
set slew_select       280.0
set setup_select      10.0
set min_span          20.0
set clock_slew_select 58.0
set hold_margin       5
# A selected net whose routed wire alone has an Elmore delay above
# wide_select is reported as bound by its wire. The estimate takes each
# layer's resistance from the platform's wire model and 0.2 fF/um,
# which gave 159 ps for a net whose extracted wire has 6.2 kohm and
# 40.8 fF (126 ps).
set wide_select       110.0
set layer_ohm_per_um  {M1 70.4 M2 46.2 M3 36.3 M4 20.3 M5 19.3 M6 11.9 M7 12.5}
set wire_ff_per_um    0.2
set strong_buffer     BUFx16f_ASAP7_75t_L
set strong_inverter   INVx8_ASAP7_75t_L
# Drivers already this strong keep their cell.
set strong_buffers    {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set strong_inverters  {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}

set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]

# ------------------------------------------------------------------
# Design and extracted timing
# ------------------------------------------------------------------

read_db $build_dir/5_3_eco.odb
read_timing_views
read_partition_liberty
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_cell_rules
set_platform_rc
set_grid_layer_rc
# A trunk routed again, the parent of a resized or delayed leaf buffer,
# keeps M6 and M7, as in the repeater stage.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 5_4_size

# Placement estimates first, so that every net that the changes touch
# gets an estimate of its own; then the extracted parasitics over them
# for all the nets that stay as routed.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_stage_timing 5_4_size_before
check_facing_before 5_4_size 5_3_eco

proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]]
}

# Routed length of a net on each layer (dbu), from its wire
proc wire_lengths {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 2 3 6 7}} {
      set previous {}
    } elseif {$op in {4 5}} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] == 3 && [lindex $previous 2] eq $layer} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous [list [lindex $point 0] [lindex $point 1] $layer]
    }
  }
  return $lengths
}

# Elmore delay of the routed wire alone (ps)
proc wire_delay {net} {
  set ohms 0.0
  set length 0.0
  dict for {layer dbu} [wire_lengths $net] {
    set microns [um $dbu]
    set length [expr {$length + $microns}]
    if {[dict exists $::layer_ohm_per_um $layer]} {
      set ohms [expr {$ohms + $microns * [dict get $::layer_ohm_per_um $layer]}]
    }
  }
  return [expr {0.5 * $ohms * $length * $::wire_ff_per_um * 1e-3}]
}

proc pin_value {pin property} {
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value]} {
    return {}
  }
  return $value
}

# ------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------

set signal_nets {}
set clock_leaves {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set driver NULL
  set worst_slew 0.0
  set worst_slack {}
  set flops_only 1
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    set slew [pin_value $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set worst_slack [pin_value $pin slack_max]
    } elseif {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  if {$type eq "CLOCK"} {
    if {$flops_only && [string match BUF* $master] && $worst_slew > $clock_slew_select} {
      lappend clock_leaves $net
      puts [format "size: clock leaf %-34s %-20s slew %5.1f ps" [$net getName] $master $worst_slew]
    }
    continue
  }
  set span [net_span $net]
  if {$worst_slew > $slew_select || ($worst_slack ne "" && $worst_slack < $setup_select && $span > $min_span)} {
    lappend signal_nets $net
    puts [format "size: net %-28s %-24s span %6.1f um  slew %6.1f ps  slack %6.1f ps" [$net getName] $master $span \
      $worst_slew [expr {$worst_slack eq "" ? 0 : $worst_slack}]]
  }
}
puts "size: [llength $signal_nets] signal nets and [llength $clock_leaves] clock leaves selected"

if {$dry_run} {
  puts "size: dry run, nothing changed"
  exit
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Leaves clocked too early for the facing registers' window are delayed
# before the stage's own changes (flow/vrc/facing_routed.tcl).
set facing_nets [repair_facing_early 5_4_size facing_delay_5_4_size]

set resized 0
set added 0
foreach net $signal_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && ![$inst isFixed]} {
    if {$master ni $strong_buffers} {
      replace_cell [sta::find_instance [$inst getName]] $strong_buffer
      incr resized
    }
  } elseif {[string match INVx* $master] && ![$inst isFixed]} {
    if {$master ni $strong_inverters} {
      replace_cell [sta::find_instance [$inst getName]] $strong_inverter
      incr resized
    }
  } else {
    lassign [$driver getAvgXY] ok x y
    insert_buffer -buffer_cell $strong_buffer -net [sta::find_net [$net getName]] \
      -buffer_name size_buffer_$added -net_name size_net_$added \
      -location [list [um $x] [um $y]]
    incr added
  }
}
foreach net $clock_leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $strong_buffer} {
        replace_cell [sta::find_instance [$inst getName]] $strong_buffer
        incr resized
      }
    }
  }
}
puts "size: $resized drivers resized, $added buffers added"

# Wires whose own resistance sets the slew, such as 110 um of M3 down a
# column channel (6.2 kohm and 40.8 fF extracted), are only estimated
# here and reported: routing them again with wide wires stopped the
# incremental global router (GRT-0228, edge usage over its limit in the
# channel between the rows).
set long_wires 0
foreach net $signal_nets {
  set delay [wire_delay $net]
  if {$delay > $wide_select} {
    incr long_wires
    puts [format "size: wire-bound net %-28s wire %6.1f ps" [$net getName] $delay]
  }
}
puts "size: $long_wires selected nets have a wire delay above $wide_select ps"

# Hold after the changes
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage_timing 5_4_size_changed
check_facing_changed 5_4_size

# Legalisation moves only new and resized cells.
set moving {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moving $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each moving cell keeps one site free on either side, as in
# 5_2_repair and the repeater stage, whose routes stopped on a
# neighbour's pin left without an access point (DRT-1231) when the cells
# were legalised abutting.
set padded {}
foreach name $moving {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend padded [sta::find_instance $name]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && $name ni $moving} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed $net
    }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "size: [llength $moving] cells added or resized, [llength $changed] nets routed again"
global_route -end_incremental
# The changed nets are routed in detail on widened guides, and those in
# and beside what a route leaves, or at a pin that it leaves without
# access, are routed again (reroute.tcl), as in 5_2_repair.
set routing [route_changed_nets $changed size]
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set channel [open $report_dir/5_4_size_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $report_dir/5_4_size_summary.txt w]
puts $channel [format "%-18s %d" signal_nets [llength $signal_nets]]
puts $channel [format "%-18s %d" clock_leaves [llength $clock_leaves]]
puts $channel [format "%-18s %d" drivers_resized $resized]
puts $channel [format "%-18s %d" buffers_added $added]
puts $channel [format "%-18s %d" wire_bound_nets $long_wires]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" nets_routed_after [llength [lsort -unique [dict get $routing rerouted]]]]
puts $channel [format "%-18s %d" routes [dict get $routing routes]]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage 5_4_size_failed
  error "detailed route left $violations violations, listed in $report_dir/5_4_size_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage 5_4_size
