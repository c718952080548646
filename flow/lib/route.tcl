# ------------------------------------------------------------------
# route.tcl               Global and detailed routing
# ------------------------------------------------------------------

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $build_dir/4_cts.odb
pad_output_buffers
read_timing_views
if {[info exists partition]} {
  read_partition_liberty
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_cell_rules
set_platform_rc
if {[info exists partition]} {
  set_grid_layer_rc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# The platform's quarter of every layer's capacity is held back for
# the detailed router.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Congestion is reported, not refused, so that the overflow can be
# counted and the database kept for a look at the hot spots.
set congestion_file $report_dir/5_route_congestion.rpt
file delete -force $congestion_file
pin_access
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

set overflow [overflow_count $congestion_file]
puts "global route: $overflow congested gcells"
if {$overflow} {
  write_db $build_dir/5_1_global_route.odb
  error "global route left $overflow congested gcells, listed in $congestion_file"
}

estimate_parasitics -global_routing
report_stage_timing 5_global_route_estimate

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------

repair_design
repair_setup 0
check_slvt_share 5_route

# Extracted wires took about 9 ps more hold than these estimates at the
# SRAM inputs, so hold is mended to 15 ps. The cells that it adds move
# wires again, so a second round mends what they changed.
foreach round {1 2} {
  repair_timing -hold -hold_margin 15 -verbose
  file delete -force $congestion_file
  global_route -start_incremental
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
  estimate_parasitics -global_routing
}

set overflow [overflow_count $congestion_file]
report_stage_timing 5_global_route
set channel [open $report_dir/5_global_route_summary.txt a]
puts $channel [format "%-14s %d" overflow $overflow]
close $channel
write_db $build_dir/5_1_global_route.odb
if {$overflow} {
  error "global route left $overflow congested gcells after repair, listed in $congestion_file"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set drc_file $report_dir/5_route_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so this finds nothing there.
if {[check_antennas -report_file $report_dir/5_route_antennas.txt]} {
  repair_antennas
  detailed_route -output_drc $drc_file -verbose 1
  if {[check_antennas -report_file $report_dir/5_route_antennas.txt]} {
    error "antenna violations remain, listed in $report_dir/5_route_antennas.txt"
  }
}

set violations [overflow_count $drc_file]
set channel [open $report_dir/5_route_summary.txt w]
puts $channel [format "%-14s %d" drc_violations $violations]
close $channel
puts "detailed route: $violations violations"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
if {$violations} {
  write_db $build_dir/5_2_detailed_route.odb
  error "detailed route left $violations violations, listed in $drc_file"
}
save_stage 5_route
