# ------------------------------------------------------------------
# finish.tcl              Fill, final checks, GDS and routed timing
# ------------------------------------------------------------------

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/lib/clock_leaves.tcl
source flow/lib/drc_count.tcl

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# A block may repair its routed database in a stage of its own first.
set routed_stage 5_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_db $build_dir/$routed_stage.odb
pad_output_buffers
read_timing_views
if {[info exists partition]} {
  read_partition_liberty
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_cell_rules
set_platform_rc
if {[info exists partition]} {
  set_grid_layer_rc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Clock ECO
# ------------------------------------------------------------------

# A flop left on a trunk net gets a leaf buffer of its own, and only
# those nets are routed again.
set trunk_sinks [trunk_sinks]
if {[llength $trunk_sinks]} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental

  set changed [buffer_trunk_sinks $trunk_sinks clock_leaf_eco]
  detailed_placement
  check_placement

  # Wires of the nets whose pins were moved or added are routed afresh.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        lappend changed [$pin getNet]
      }
    }
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock ECO: [expr {[llength $trunk_sinks] / 2}] leaf buffers, [llength [lsort -unique $changed]] nets routed again"
  global_route -end_incremental
  set drc_file $report_dir/6_final_drc.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -verbose 1
  global_connect

  # The incremental route is held to the same bar as the routing stage:
  # no violation left.
  set violations [route_violations $drc_file]
  puts "clock ECO: detailed route left $violations violations"
  if {$violations} {
    save_stage 6_final_failed
    error "the clock ECO's detailed route left $violations violations, listed in $drc_file"
  }
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers close every row, each gap in the flavour of its
# neighbours. Decaps are left out, since their M1 can break spacing to
# the finished wires.
set fillers {}
foreach suffix $vt_suffixes {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement

# A top's grid is fed from its bumps, which have no pins.
if {[info exists partition]} {
  check_supplies -dont_require_terminals
} else {
  check_supplies
}

# ------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------

check_slvt_share 6_final

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
save_stage 6_final
set def_file $build_dir/6_final.def
write_def $def_file
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout finds the LEFs by the paths in its technology file, which
# count from the DEF's folder unless whole, so they are written whole.
set lef_files [list $tech_lef]
foreach suffix $vt_suffixes {
  lappend lef_files [cell_lef $suffix]
}
foreach master $macro_masters {
  lappend lef_files [macro_lef $master]
}
if {[info exists partition]} {
  lappend lef_files [file normalize $partition_views/$partition.lef]
}
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries ""
foreach file $lef_files {
  append lef_entries "<lef-files>[file normalize $file]</lef-files>"
}
if {![regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology]} {
  error "the platform's KLayout technology names no LEF"
}
set technology_file $build_dir/klayout.lyt
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

# The fakerams have no layout, so their cells stay empty.
set cell_gds {}
foreach suffix $vt_suffixes {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
if {[info exists partition]} {
  lappend cell_gds [file normalize build/$partition/6_final.gds]
}
set gds_file $build_dir/6_final.gds
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$def_file -rd in_files=[join $cell_gds] \
  -rd layer_map= -rd seal_file= -rd out_file=$gds_file -rd tech_file=$technology_file \
  -rm $::env(FLOW_HOME)/util/def2stream.py > $build_dir/logs/6_final_gds.log 2>@1
exec python3 flow/lib/gds_untimed.py $gds_file >> $build_dir/logs/6_final_gds.log 2>@1
puts "wrote $gds_file"

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

# The kit has one set of extraction rules, read at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/6_final.spef
write_spef $spef_file

# The header's date is left empty, so that the same layout gives the
# same file and starts no later stage again.
exec sed -i {s/^\*DATE ".*"$/*DATE ""/} $spef_file
if {[exec head -n 3 $spef_file | tail -n 1] ne {*DATE ""}} {
  error "no SPEF date line found in $spef_file"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

report_stage_timing 6_final
set channel [open $report_dir/6_final_summary.txt a]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side label} {max setup min hold} {
    puts $channel [format "%-14s %.1f" ${label}_wns_${corner}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $channel [format "%-14s %.1f" ${label}_tns_${corner}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $channel
puts [exec cat $report_dir/6_final_summary.txt]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
report_clock_skew -setup -digits 1 > $report_dir/6_final_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/6_final_skew.txt
report_clock_latency -digits 1 >> $report_dir/6_final_skew.txt
report_design_area
