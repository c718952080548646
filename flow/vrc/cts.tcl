# ------------------------------------------------------------------
# cts.tcl                 Top clock trees and timing repair
# ------------------------------------------------------------------

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/vrc/facing_clock.tcl
set_thread_count $threads

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_db $build_dir/3_place.odb
read_timing_views
read_partition_liberty
read_constraints $sdc_file
check_constraints

set_cell_rules
set_platform_rc
set_grid_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Port buffers and legalisation
# ------------------------------------------------------------------

buffer_ports -inputs -outputs
detailed_placement
optimize_mirroring

# The logic now stands in the strips. Lifting the blockage over the
# channel between the partition rows frees its rows for the clock
# drivers and repair buffers of the bottom row. The channel's taps
# stand under the blockage until then.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement

# ------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------

# The strips hold all of the top's flops. Built over the whole die, the
# tree reached the south strip through one long wire, 150 ps after the
# north strip, and fed a top-row and a bottom-row partition from one
# buffer, 70 ps apart. So the trunk is laid out here: a root at the
# clock pin drives one tree for each strip, which the builder makes,
# and a small tree of its own for the partition pins. The top row's
# pins face the north strip and the bottom row's face the repeater rows
# of the channel between the rows, so each row has its own branch, and
# each pin a driver just above it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_row_y [expr {[$core yMax] - [ord::microns_to_dbu [expr {3 * $row_height}]]}]
set south_row_y [expr {[$core yMin] + [ord::microns_to_dbu [expr {3 * $row_height}]]}]
set pin_x [[[lindex [$clock_port getBPins] 0] getBBox] xMin]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set north_sinks {}
set south_sinks {}
set partition_pins {}
foreach pin [$port_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $pin
  } elseif {[lindex [$inst getLocation] 1] > $die_middle} {
    lappend north_sinks $pin
  } else {
    lappend south_sinks $pin
  }
}
if {[llength $partition_pins] != 8 || ![llength $north_sinks] || ![llength $south_sinks]} {
  error "clock sinks: [llength $partition_pins] partition pins, [llength $north_sinks] north, [llength $south_sinks] south"
}

set root_net  [clock_buffer clock_root BUFx24_ASAP7_75t_L $pin_x $north_row_y $port_net]
set north_net [clock_buffer clock_north BUFx12f_ASAP7_75t_L $pin_x $north_row_y $root_net]
set south_net [clock_buffer clock_south BUFx24_ASAP7_75t_L $pin_x $south_row_y $root_net]
foreach pin $north_sinks {
  $pin disconnect
  $pin connect $north_net
}
foreach pin $south_sinks {
  $pin disconnect
  $pin connect $south_net
}

# Partition pins, by row: the row's branch buffer over the middle of
# the die, a buffer over each half of the row, and a driver one row
# above each pin. The bottom row's branch runs down the middle channel.
set channel_row_y 0
foreach pin $partition_pins {
  set outline [[$pin getInst] getBBox]
  if {[$outline yMax] < $die_middle} {
    set channel_row_y [expr {[$outline yMax] + [ord::microns_to_dbu $row_height]}]
  }
}
foreach {row row_y master} [list top $north_row_y BUFx12f_ASAP7_75t_L bottom $channel_row_y BUFx24_ASAP7_75t_L] {
  set row_net [clock_buffer clock_pipes_$row $master $pin_x $row_y $root_net]
  foreach side {west east} {
    set xs {}
    foreach pin $partition_pins {
      lassign [$pin getAvgXY] - x y
      if {($y > $die_middle) == ($row eq "top") && ($side eq "west") == ($x < $pin_x)} {
        lappend xs $x
      }
    }
    if {[llength $xs] != 2} {
      error "expected two partition pins in the $side half of the $row row, found [llength $xs]"
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set side_net [clock_buffer clock_pipes_${row}_$side BUFx12f_ASAP7_75t_L $x $row_y $row_net]
    foreach pin $partition_pins {
      lassign [$pin getAvgXY] - x y
      if {($y > $die_middle) == ($row eq "top") && ($side eq "west") == ($x < $pin_x)} {
        set name [[$pin getInst] getName]
        set net [clock_buffer clock_$name BUFx12f_ASAP7_75t_L $x $row_y $side_net]
        $pin disconnect
        $pin connect $net
      }
    }
  }
}
detailed_placement
global_connect

# ------------------------------------------------------------------
# Strip trees
# ------------------------------------------------------------------

# The register ring's clock gets a tree of its own. The strips are long
# and thin, and with the builder's clusters a leaf buffer in the north
# strip fed flops 100 um apart, whose clock slew broke the limit. So the
# clusters are kept small.
set register_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [list [$north_net getName] [$south_net getName] [$register_clock_net getName]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load
repair_clock_nets

# ------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------

# The builder kept its clusters to 12 flops but not to their diameter:
# in the north strip leaves of 12 flops spanned up to 185 um, and two
# such leaves hung from a trunk buffer at x 320 um with flops out to
# x 461 um. Their facing registers were clocked 55 ps after the top's
# mean at SS on this stage's estimate and 70.7 ps on R31's finished
# top. Each leaf is cut to the builder's own diameter, and a leaf buffer
# more than 50 um from its parent's driver hangs from the nearest
# driver of leaf buffers in its strip tree when that is 20 um nearer.
set leaf_diameter 30.0
set split_leaves [split_wide_leaves $leaf_diameter clock_leaf_split]
set reparented   [reparent_far_leaves 50.0 20.0]
puts "leaf clusters: [llength $split_leaves] leaf buffers added, [llength $reparented] on a nearer parent"
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Partition clock arrival
# ------------------------------------------------------------------

# The midpoint of a view's earliest and latest leaf arrivals stands for
# the partition's register arrival. Flat timing measures it exactly.
proc partition_insertion {corner} {
  set file $::partition_views/${::partition}_$corner.lib
  set channel [open $file]
  set liberty [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
    if {![regexp $pattern $liberty -> value]} {
      error "$file gives no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Register arrivals at one corner: the mean over all of the top's
# core-clock flops (top) and over each strip's (north, south), and each
# partition's pin arrival plus its insertion delay. Late arrivals are
# read at the slow corner, early ones at the fast corner.
proc register_arrivals {corner} {
  set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
  set totals {top 0.0 north 0.0 south 0.0}
  set counts {top 0 north 0 south 0}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match u_pipe* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin $property]
    set y [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 1]
    foreach group [list top [expr {$y > $::die_middle ? "north" : "south"}]] {
      dict set totals $group [expr {[dict get $totals $group] + $arrival}]
      dict incr counts $group
    }
  }
  set arrivals {}
  foreach group {top north south} {
    if {![dict get $counts $group]} {
      error "no core-clock flop found in $group"
    }
    dict set arrivals $group [expr {[dict get $totals $group] / [dict get $counts $group]}]
  }
  set insertion [partition_insertion $corner]
  foreach pin [get_pins u_pipe*/clk] {
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] [expr {[get_property $pin $property] + $insertion}]
  }
  return $arrivals
}

proc report_register_arrivals {file} {
  set channel [open $file w]
  puts $channel [format "%-8s %-10s %12s %10s" corner registers arrival_ps offset_ps]
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    set top [dict get $arrivals top]
    foreach name [lsort -dictionary [dict keys $arrivals]] {
      set arrival [dict get $arrivals $name]
      puts $channel [format "%-8s %-10s %12.1f %10.1f" $corner $name $arrival [expr {$arrival - $top}]]
    }
  }
  close $channel
  puts [exec cat $file]
}

report_register_arrivals $report_dir/4_cts_arrivals_built.txt

# ------------------------------------------------------------------
# Clock balancing
# ------------------------------------------------------------------

# Each branch that arrives early is lengthened one buffer at a time at
# its root, until all meet the latest at the slow corner: the strip trees
# ahead of their roots, and each partition ahead of its driver.
set arrivals [register_arrivals slow]
set target [tcl::mathfunc::max {*}[dict values [dict remove $arrivals top]]]
set balance_count 0
set branches {north clock_north south clock_south}
foreach pin [get_pins u_pipe*/clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  lappend branches $name clock_$name
}
foreach {branch root} $branches {
  while {[dict get [register_arrivals slow] $branch] < $target - 8.0} {
    if {[incr balance_count] > 60} {
      error "clock balancing took more than 60 buffers"
    }
    lassign [[$block findInst $root] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root/A] \
      -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    detailed_placement
    estimate_parasitics -placement
  }
}
puts [format "clock balancing: %d buffers, target %.1f ps at the slow corner" $balance_count $target]

report_clock_skew -setup -digits 1 > $report_dir/4_cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/4_cts_skew.txt
report_clock_latency -digits 1 >> $report_dir/4_cts_skew.txt
report_cts -out_file $report_dir/4_cts_tree.txt
report_stage_timing 4_cts_tree
report_register_arrivals $report_dir/4_cts_arrivals.txt

# The registers facing the partitions, with 10 ps of the window left for
# what routing and the routed stages add: from this stage's estimate to
# the finish, R31's latest facing register moved by 15.7 ps at SS, 10 ps
# of it when the last-misses stage routed a trunk again.
set facing_margin 10.0
check_facing_window 4_cts_tree $facing_margin "placement estimate"

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement

repair_setup 5

repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

check_slvt_share 4_cts
report_stage_timing 4_cts
check_facing_window 4_cts $facing_margin "placement estimate"
report_clock_skew -setup -digits 1 >> $report_dir/4_cts_skew.txt
report_design_area
global_connect
check_supplies -dont_require_terminals
save_stage 4_cts
