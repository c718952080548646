# ------------------------------------------------------------------
# cts.tcl                 Clock tree, timing repair and legalisation
# ------------------------------------------------------------------

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $build_dir/3_place.odb
read_timing_views
read_constraints $sdc_file
check_constraints

set_cell_rules
set_platform_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Port buffers and legalisation
# ------------------------------------------------------------------

# Every port meets a buffer of its own, so that the partition's pins
# look the same in all eight contexts.
buffer_ports -inputs -outputs
pad_output_buffers
detailed_placement
optimize_mirroring
check_placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The SRAM clock pins on a net that also clocks flops leave it while
# the tree is built, or the builder gives them a macro tree of their own
# that clocks them well before the flops. They are hung on the register
# tree afterwards. A gate that clocks SRAMs alone keeps them.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set flops 0
  foreach sink [$net getITerms] {
    if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend sram_clocks $pin $net
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM clock pin joins the leaf net whose driver stands nearest to
# it among those that the pin's own gate feeds.
proc clock_leaves {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set below [clock_leaves [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $output
    }
  }
  return $leaves
}

foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] - pin_x pin_y
  set nearest {}
  foreach leaf [clock_leaves $root] {
    lassign [$leaf getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set net [expr {[llength $nearest] ? [[lindex $nearest 1] getNet] : $root}]
  $pin connect $net
  puts "[[$pin getInst] getName] clock on [$net getName], [format %.1f [ord::dbu_to_microns [lindex $nearest 0]]] um from its driver"
}
repair_clock_nets

# The port budgets count from the mean clock arrival at the registers,
# which the SDC takes once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $report_dir/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/4_cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/4_cts_skew.txt
report_cts -out_file $report_dir/4_cts_tree.txt
report_stage_timing 4_cts_tree

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement

repair_setup 5

# A few ps of hold are kept for flat timing, where the partition reads
# worse than alone.
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

check_slvt_share 4_cts
report_stage_timing 4_cts
report_clock_skew -setup -digits 1 >> $report_dir/4_cts_skew.txt
report_design_area
global_connect
check_supplies
save_stage 4_cts
