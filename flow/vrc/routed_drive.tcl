# ------------------------------------------------------------------
# routed_drive.tcl        Drivers of the nets the repeater passes left
# ------------------------------------------------------------------

# The repeater stage puts repeaters only where a net's routed wire needs
# them by its Elmore estimate; a selected net whose wire needs none is
# reported and left. Such a net's slew is set by its driver: a flop
# output driving a short wire into an INVx8 that an earlier stage gave
# the net's load, say. This stage, on the third repeater pass's
# extraction, takes every signal net with an input pin over
# slew_select at SS and gives it a strong driver:
#
# - a buffer or inverter that drives it takes BUFx16f or INVx8, unless
#   it is that strong already;
# - any other driver gets a BUFx16f beside it, which takes all its
#   loads.
#
# Hold is mended after the changes. Only the new and resized cells
# move in legalisation, each keeping one site free on either side, and
# only their nets are routed again, by the incremental global and
# detailed routers. A route with violations stops the stage.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl

set source_stage 5_7_repeat
set stage        5_8_drive

# The repeater stage's own selection limit (ps at SS), so that this
# stage takes what the third pass left.
set slew_select      290.0
set hold_margin      5
set moving_padding   1
set strong_buffer    BUFx16f_ASAP7_75t_L
set strong_inverter  INVx8_ASAP7_75t_L
set strong_buffers   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set strong_inverters {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Design and extracted timing
# ------------------------------------------------------------------

read_db $build_dir/$source_stage.odb
read_timing_views
read_partition_liberty
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_cell_rules
set_platform_rc
set_grid_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Placement estimates first, so that every net that the changes touch
# gets an estimate of its own; then the extracted parasitics over them
# for all the nets that stay as routed.
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::source_stage.spef
  }
}
read_extraction
report_stage_timing ${stage}_before
report_check_types -max_slew -violators > $report_dir/${stage}_before_electrical.txt

proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc pin_slew {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set value [get_property $pin slew_max]
  if {$value eq "" || ![string is double $value]} {
    return {}
  }
  return $value
}

# ------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  if {$driver eq "NULL" || $worst_slew <= $slew_select} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  lappend signal_nets $net
  puts [format "drive: net %-28s driver %-26s %-22s slew %6.1f ps" [$net getName] \
    [[$driver getInst] getName] $master $worst_slew]
}
puts "drive: [llength $signal_nets] signal nets selected"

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
      -buffer_name drive_buffer_$added -net_name drive_net_$added \
      -location [list [um $x] [um $y]]
    incr added
  }
}
puts "drive: $resized drivers resized, $added buffers added"

# Hold after the changes
read_extraction
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage_timing ${stage}_changed

# Legalisation moves only new and resized cells, each with one free site
# on either side, as in the repeater stage.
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
set padded {}
foreach name $moving {
  lappend padded [sta::find_instance $name]
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left $moving_padding -right $moving_padding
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
puts "drive: [llength $moving] cells added or resized, [llength $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set channel [open $report_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $report_dir/${stage}_summary.txt w]
puts $channel [format "%-18s %d" signal_nets [llength $signal_nets]]
puts $channel [format "%-18s %d" drivers_resized $resized]
puts $channel [format "%-18s %d" buffers_added $added]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage ${stage}_failed
  error "detailed route left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage $stage
