# ------------------------------------------------------------------
# routed_drive.tcl        Last misses after the repeater passes
# ------------------------------------------------------------------

# The last misses after the three repeater passes, mended on the third
# pass's extraction:
#
# - Drivers. The repeater stage puts repeaters only where a net's routed
#   wire needs them by its Elmore estimate; a selected net whose wire
#   needs none is reported and left. Its slew is set by its driver: a
#   flop output driving a short wire into an INVx8 that an earlier stage
#   gave the net's load, say. Every signal net with an input pin over
#   slew_select at SS gets a strong driver: a buffer or inverter takes
#   BUFx16f or INVx8 unless it is that strong, any other driver gets a
#   BUFx16f beside it, which takes all its loads.
# - Clock leaves. A leaf whose sinks see more than clock_slew_select at
#   SS has its buffer moved to the middle of its sinks, as the first
#   repeater pass does; its parent trunk is routed again on M6 and M7.
# - Port budgets. The port constraints refer to the register nearest
#   the mean clock arrival, and the earlier stages read the SDC before
#   the parasitics, so that register was chosen on arrivals without wire
#   delay: 24 ps early at SS in R30, where the input pix_out_ready
#   carries seven hold buffers and sign-off found 43 setup misses behind
#   it; read after the extraction, its hold at FF is 55 ps rather than
#   35 ps. This stage reads the SDC after the extraction, as
#   sign-off does, and repairs setup after hold, as the repeater stage
#   does: without buffer removal, which joins two routed nets that the
#   incremental global router then cannot follow (GRT-0703).
#
# Hold and then setup are mended after the changes. Only the new,
# resized and moved cells move in legalisation, each keeping one site
# free on either side; a cell that only took another threshold voltage
# keeps its place and wires. Only the moved cells' nets, and the nets
# that reach another pin of a cell in place, are routed again, by the
# incremental global and detailed routers, with the repeater stage's
# retries; violations left after them stop the stage.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/vrc/reroute.tcl
source flow/vrc/facing_routed.tcl

# The routed stages run on 12 threads, pinned so that each repeats
# exactly; their detailed routes take most of their time.
set_thread_count 12

# The stage runs twice: 5_8_drive on the third repeater pass, and
# 5_9_drive on 5_8_drive's own extraction (SOURCE_STAGE, DRIVE_STAGE).
# A moved leaf buffer has its parent trunk routed again, and the stage
# repairs hold on that trunk's estimate: in R31 5_8_drive moved
# clkbuf_leaf_96_clock_north_net 40.6 um, the routed trunk net6127 then
# clocked its sibling leaf eco_clock_split_1_net 11.3 ps later at FF than
# the estimate, and the finishing stage read hold -6.0 ps at
# beam_row[32]'s scan input. The second run reads that on the extraction;
# a leaf buffer already at its sinks' middle is not moved again.
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "5_7_repeat"}]
set stage        [expr {[info exists ::env(DRIVE_STAGE)] ? $::env(DRIVE_STAGE) : "5_8_drive"}]

# The repeater stage's own selection limit (ps at SS), so that this
# stage takes what the third pass left.
set slew_select      290.0
set hold_margin      5
set moving_padding   1
set clock_slew_select 58.0
set clock_move_span  10.0
# Setup is repaired to setup_margin (ps) on this session's reference.
# The flat timing of the top with its eight partitions takes the mean
# over every register, partitions included, and in R30 it read the
# ports' budgets 9.5 ps later than sign-off did at SS.
set setup_margin     20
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

set_cell_rules
set_platform_rc
set_grid_layer_rc
# A trunk routed again, the parent of a moved leaf buffer, keeps M6 and
# M7, as in the repeater stage.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# The SDC after the parasitics, so that the port budgets' reference
# register is chosen on the extracted clock arrivals.
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "drive: port budgets of [lindex [split $name ,] 0] refer to [join [lrange [split $name ,] 1 end] ,]"
}
report_stage_timing ${stage}_before
check_facing_before $stage $source_stage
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

set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set worst_slew 0.0
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set slew [pin_slew $iterm]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$driver ne "NULL" && $flops_only && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && $worst_slew > $clock_slew_select} {
    lappend clock_leaves $net
    puts [format "drive: clock leaf %-34s slew %5.1f ps" [$net getName] $worst_slew]
  }
}
puts "drive: [llength $clock_leaves] clock leaves selected"

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

# Each cell's place, master and the net on each of its pins, so that a
# pin swap of setup repair, which leaves the cell in place, still has
# the swapped nets routed again.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set places {}
set masters {}
set connections {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set connections [$inst getName] [pin_nets $inst]
}

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Leaves clocked too early for the facing registers' window are delayed
# before the stage's own changes (flow/vrc/facing_routed.tcl).
set facing_nets [repair_facing_early $stage facing_delay_$stage]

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

set moved_leaves {}
foreach net $clock_leaves {
  set driver NULL
  set x_min {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$x_min eq ""} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set inst [$driver getInst]
  set box [$inst getBBox]
  set cx [expr {($x_min + $x_max) / 2}]
  set cy [expr {($y_min + $y_max) / 2}]
  lassign [$driver getAvgXY] ok dx dy
  set distance [um [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  if {$distance <= $clock_move_span} {
    puts [format "drive: clock leaf %s: its buffer lies %.1f um from the middle of its sinks, left" [$net getName] $distance]
    continue
  }
  $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
  lappend moved_leaves [$inst getName]
  puts [format "drive: clock leaf %s: its buffer %s moved %.1f um to the middle of its %d sinks" \
    [$net getName] [$inst getName] $distance [expr {[llength [$net getITerms]] - 1}]]
}
global_connect

# Hold after the changes
read_extraction
repair_timing -hold -hold_margin $hold_margin -verbose
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set_cell_rules
report_stage_timing ${stage}_changed
check_facing_changed $stage
check_slvt_share $stage

# Legalisation moves only new and resized cells, each with one free site
# on either side, as in the repeater stage.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]
}
set moving {}
set locked {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint $master] || $name in $moved_leaves} {
    lappend moving $name
    continue
  }
  if {[dict get $masters $name] ne $master} {
    incr vt_swaps
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && $name ni $moving} {
    # In place: only the nets that now reach another pin of it
    set before [dict get $connections $name]
    set index 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne [lindex $before $index]} {
        lappend changed $net
        incr reconnected
      }
      incr index
    }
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
puts "drive: [llength $moving] cells added, resized or moved, $vt_swaps given another threshold voltage in place, $reconnected pins of cells in place on another net, [llength $changed] nets routed again"
global_route -end_incremental
# The changed nets are routed in detail on widened guides, and those in
# and beside what a route leaves are routed again (reroute.tcl), as in
# the repeater stage.
set routing [route_changed_nets $changed drive]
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
puts $channel [format "%-18s %d" vt_swaps_in_place $vt_swaps]
puts $channel [format "%-18s %d" pins_reconnected $reconnected]
puts $channel [format "%-18s %d" clock_leaves_over [llength $clock_leaves]]
puts $channel [format "%-18s %d" clock_leaves_moved [llength $moved_leaves]]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" nets_routed_after [llength [lsort -unique [dict get $routing rerouted]]]]
puts $channel [format "%-18s %d" routes [dict get $routing routes]]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage ${stage}_failed
  error "detailed route left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage $stage
