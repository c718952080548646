# ------------------------------------------------------------------
# routed_repair.tcl       Top repair on extracted parasitics
# ------------------------------------------------------------------

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/lib/clock_leaves.tcl
source flow/vrc/reroute.tcl
source flow/vrc/facing_routed.tcl

# The routed stages run on 12 threads, pinned so that each repeats
# exactly; their detailed routes take most of their time.
set_thread_count 12

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $build_dir/5_route.odb
read_timing_views
read_partition_liberty
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_cell_rules
set_platform_rc
set_grid_layer_rc
# A trunk routed again, the parent of a delayed leaf or of a trunk
# sink's new leaf buffer, keeps M6 and M7, as in the repeater stage.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage 5_2_repair

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The last misses are repaired on the routed wires' own parasitics,
# which flow/vrc/extract.tcl writes in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage_timing 5_2_repair_before
check_facing_before 5_2_repair 5_route
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_repair_before_electrical.txt

# ------------------------------------------------------------------
# Repair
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
# first, so that the repair below times the clock that will be routed.
set facing_nets [repair_facing_early 5_2_repair facing_delay_5_2]

repair_design -slew_margin 10 -cap_margin 10
repair_setup 5
repair_timing -hold -hold_margin 6 -verbose

# A flop left on a trunk net gets its leaf buffer here, so that the
# finishing stage need not route again.
set trunk_nets [buffer_trunk_sinks [trunk_sinks] clock_leaf_repair]
report_stage_timing 5_2_repair_repaired
check_facing_changed 5_2_repair

# Only new and resized cells may move, so that the routed wires of the
# rest stay valid.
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
# Each moving cell keeps one site free on either side, as in the
# repeater stage, where cells legalised abutting left their
# neighbours' pins without access (R28).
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

# Wires of the nets whose pins were added, moved or resized are routed
# afresh.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && $name ni $moving} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed $net
    }
  }
}
set changed [lsort -unique [concat $changed $trunk_nets $facing_nets]]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $moving] cells added or resized, [llength $changed] nets routed again"
global_route -end_incremental
# The changed nets are routed in detail on widened guides, and those in
# and beside what a route leaves, or at a pin that it leaves without
# access, are routed again (reroute.tcl), as in the repeater stage: the
# plain route stopped on the scan input of beam_fx[47] without an access
# point (DRT-1231) on the tree of commit 233962d, padded or not.
set routing [route_changed_nets $changed repair]
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set channel [open $report_dir/5_2_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $report_dir/5_2_repair_summary.txt w]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" nets_routed_after [llength [lsort -unique [dict get $routing rerouted]]]]
puts $channel [format "%-18s %d" routes [dict get $routing routes]]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage 5_2_repair_failed
  error "detailed route left $violations violations, listed in $report_dir/5_2_repair_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage 5_2_repair
