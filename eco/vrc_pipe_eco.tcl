# ------------------------------------------------------------------
# vrc_pipe_eco.tcl        Early termination merged into routed partition
# ------------------------------------------------------------------

# Run from the project's root with BLOCK=vrc_pipe, FROZEN_DB (the
# partition's 6_final.odb, its SPEF beside it), FROZEN_CHAINS (its scan
# chain file), FRAGMENT (the gate netlist of the new term) and ECO_DIR
# (the folder written).
set threads [ord::thread_count]
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl

# The stage keeps the thread count of its command line.
set_thread_count $threads

foreach name {FROZEN_DB FROZEN_CHAINS FRAGMENT ECO_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "vrc_pipe_eco.tcl needs $name in the environment"
  }
}
set frozen_db  $::env(FROZEN_DB)
set frozen_chains_file $::env(FROZEN_CHAINS)
set fragment   $::env(FRAGMENT)
set build_dir  $::env(ECO_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set started [clock seconds]

# ------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------

read_db $frozen_db
pad_output_buffers
read_timing_views

# The flow's SPEF of the frozen database is the extraction that
# sign-off read. It goes before the constraints: the port budgets count
# from the register whose clock arrival lies nearest the mean when the
# constraints are read, and with extracted wires that register is one
# that sign-off's choice on the changed partition agrees with to 0.1 ps.
# Chosen on arrivals without wires, as in R23, the reference read the
# threshold ports' hold 1.8 ps apart from the finishing stage's, whose
# own choice differs again.
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $frozen_db].spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_cell_rules
set_platform_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc worst_slacks {} {
  set slacks {}
  foreach {corner side} {slow max fast min} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return $slacks
}
set frozen_slacks [worst_slacks]

# Every cell as the frozen database holds it
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $places
}
set frozen_places [cell_places]
set frozen_nets {}
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

# ------------------------------------------------------------------
# Fragment
# ------------------------------------------------------------------

# Each cell of the gate netlist as master, name and pin-net pairs, with
# Verilog's escapes taken off the names.
proc verilog_name {text} {
  return [string trim [string trimleft [string trim $text] \\]]
}

proc read_fragment {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cells {}
  foreach {- master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^)]*\),?)+)\s*\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
      lappend pins $pin [verilog_name $net]
    }
    lappend cells [list $master [verilog_name $name] $pins]
  }
  if {![llength $cells]} {
    error "no cell found in $file"
  }
  return $cells
}

# The database writes a bracket in a flat name with an escape.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set threshold_port cfg_term_threshold
set output_name    u_compositor.not_terminated
set accept_name    {u_compositor.accept28$_SDFF_PN0_}

# Registers of the fragment are matched by name with their scan twins
# in the database, and the net on their QN pin is taken over. The
# threshold registers are not in the database and are made new, like
# the gates.
set net_of {}
set gates {}
set registers {}
set new_registers {}
foreach cell [read_fragment $fragment] {
  lassign $cell master name pins
  regexp {^(\w+?)_ASAP7} $master -> base
  if {![dict exists $scan_twins $base]} {
    lappend gates $cell
    continue
  }
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    if {![string match {u_compositor.term_threshold\[*\]$_DFF_P_} $name]} {
      error "register $name of the fragment is not in $frozen_db"
    }
    lappend new_registers $cell
    continue
  }
  set twin [dict get $scan_twins $base]
  if {![string match ${twin}_* [[$inst getMaster] getName]]} {
    error "$name is [[$inst getMaster] getName] in $frozen_db, not $twin"
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    error "$name drives no net from QN"
  }
  dict set net_of [dict get $pins QN] [$output getNet]
  lappend registers $inst
}
if {[llength $registers] != 13 || [llength $new_registers] != 13} {
  error "the fragment reads [llength $registers] frozen and [llength $new_registers] new registers, not 13 of each"
}

# ------------------------------------------------------------------
# Placement targets
# ------------------------------------------------------------------

# The gates start at the centre of the registers that they read and of
# accept28, and each input buffer below its pin.
set accept [$block findInst [database_name $accept_name]]
if {$accept eq "NULL"} {
  error "$accept_name is not in $frozen_db"
}
set sum_x 0
set sum_y 0
foreach inst [concat $registers $accept] {
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set gate_x [expr {$sum_x / ([llength $registers] + 1)}]
set gate_y [expr {$sum_y / ([llength $registers] + 1)}]

proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock leaf
# ------------------------------------------------------------------

# The threshold registers are clocked by the core clock without a gate.
# The tree is walked from the clk port through buffers and inverters
# alone, so every leaf found drives flops of the ungated domain, and the
# leaf whose buffer stands nearest the new registers' place takes them.
set clock_port   clk
set leaf_net     NULL
set leaf_flops   0
set leaf_reach   0
set clock_nets   [list [[$block findBTerm $clock_port] getNet]]
set clock_leaves {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  set flops 0
  set others 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops && !$others} {
    lappend clock_leaves $net $flops
  }
}
foreach {net flops} $clock_leaves {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set box [[$pin getInst] getBBox]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$leaf_net eq "NULL" || $reach < $leaf_reach} {
    set leaf_net   $net
    set leaf_flops $flops
    set leaf_reach $reach
  }
}
if {$leaf_net eq "NULL"} {
  error "no leaf of the $clock_port tree drives flops without a clock gate"
}
puts "clock leaf [$leaf_net getName]: $leaf_flops flops, buffer [ord::dbu_to_microns $leaf_reach] um from the new registers"

# Worst slew at the leaf's clock pins, which is the slow corner's
proc leaf_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set frozen_leaf_slew [leaf_slew $leaf_net]

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------

set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers_removed
  }
}
remove_fillers
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

set database [ord::get_db]
set added {}
set edited_nets {}
set hold_nets {}

# Input buffers: every port meets a buffer of its own, as the flow's
# buffer_ports gives the other inputs.
lassign $buffer_cell buffer_master buffer_in buffer_out
set core_top [[$block getCoreArea] yMax]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [$block getBTerms] {
  if {![regexp "^$threshold_port\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
    continue
  }
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    error "[$port getName] already has loads"
  }
  set buffer [odb::dbInst_create $block [$database findMaster $buffer_master] termination_input$bit]
  set net [odb::dbNet_create $block termination_threshold$bit]
  [$buffer findITerm $buffer_in] connect $port_net
  [$buffer findITerm $buffer_out] connect $net
  set pin [$port getBBox]
  place_new $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$core_top - $row_height_dbu}]
  dict set net_of "$threshold_port\[$bit\]" $net
  lappend added $buffer
  lappend edited_nets $port_net
  lappend hold_nets $port_net
}
if {[dict size $net_of] != 26} {
  error "the fragment and the database give [dict size $net_of] of the 26 input nets"
}

# Gates, with a net for each fragment net that is neither an input nor
# a register output
set output_net [odb::dbNet_create $block $output_name]
dict set net_of $output_name $output_net
foreach cell $gates {
  lassign $cell master name pins
  set inst [odb::dbInst_create $block [$database findMaster $master] termination_gate[string trim $name _]]
  if {$inst eq "NULL"} {
    error "cannot create $master for $name"
  }
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block termination_net[string trim $net_name _]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
  place_new $inst $gate_x $gate_y
  lappend added $inst
}

# The new registers are the scan twins of the flops that synthesis
# mapped, so that the threshold shifts like every other register.
set scan_enable_port scan_en
set new_flops {}
foreach cell [lsort -dictionary -index 1 $new_registers] {
  lassign $cell master name pins
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> base suffix] || ![dict exists $scan_twins $base]} {
    error "$name is $master, which has no scan twin"
  }
  set scan_master [$database findMaster [dict get $scan_twins $base]$suffix]
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create [dict get $scan_twins $base]$suffix for $name"
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      [$inst findITerm CLK] connect $leaf_net
      continue
    }
    if {![dict exists $net_of $net_name]} {
      if {$pin ne "QN"} {
        error "$name reads $net_name, which nothing in the change drives"
      }
      dict set net_of $net_name [odb::dbNet_create $block termination_net[string trim $net_name _]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
  place_new $inst $gate_x $gate_y
  lappend added $inst
  lappend new_flops $inst
}
lappend edited_nets $leaf_net

# ------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------

# The frozen chains as their file lists them, one list of instance
# names a chain. Every flop passes QN down its chain, as the new ones do.
proc read_chains {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  if {![regexp {^# vrc_pipe scan chains, written by } [lindex $lines 0]]} {
    error "$file is not the partition's scan chain file"
  }
  set chains {}
  foreach line [lrange $lines 2 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || [lindex $line 3] ne "1" || [lindex $line 4] ne "-"} {
      error "unparsed line in $file: $line"
    }
    lassign $line number order name
    set next [expr {[dict exists $chains $number] ? [llength [dict get $chains $number]] : 0}]
    if {$order != $next} {
      error "chain $number of $file has order $order at $name, where $next was next"
    }
    dict lappend chains $number $name
  }
  if {![dict size $chains]} {
    error "$file lists no chain"
  }
  return $chains
}

proc distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# The new flops go between the two neighbouring chain flops whose
# distances to their place add up least. The first takes the SI of the
# second, whose SI moves to the last new flop.
set frozen_chains [read_chains $frozen_chains_file]
set insert_cost -1
dict for {number names} $frozen_chains {
  set previous NULL
  set position -1
  foreach name $names {
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
      error "chain flop $name is not in $frozen_db"
    }
    if {$previous ne "NULL"} {
      set cost [expr {[distance $previous $gate_x $gate_y] + [distance $inst $gate_x $gate_y]}]
      if {$insert_cost < 0 || $cost < $insert_cost} {
        lassign [list $cost $number $position $previous $inst] insert_cost insert_chain insert_position chain_before chain_after
      }
    }
    set previous $inst
    incr position
  }
}

set chain_net [[$chain_before findITerm QN] getNet]
set after_input [$chain_after findITerm SI]
if {$chain_net eq "NULL" || [$after_input getNet] ne $chain_net} {
  error "[$chain_after getName]/SI is not on the QN net of [$chain_before getName]"
}
set enable_net [[$chain_before findITerm SE] getNet]
if {$enable_net eq "NULL"} {
  error "[$chain_before getName] has no scan enable net"
}
$after_input disconnect
set previous $chain_net
foreach inst $new_flops {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $enable_net
  set previous [[$inst findITerm QN] getNet]
}
$after_input connect $previous
lappend edited_nets $chain_net $enable_net $previous
lappend hold_nets $chain_net
puts "threshold flops in chain $insert_chain after flop $insert_position, enable net [$enable_net getName]"

# The chain file of the changed partition, for the scan shift check
set eco_chains [dict replace $frozen_chains $insert_chain [linsert [dict get $frozen_chains $insert_chain] [expr {$insert_position + 1}] \
  {*}[lmap inst $new_flops {string map {\\ {}} [$inst getName]}]]]
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# vrc_pipe scan chains, written by the early termination ECO"
puts $channel [format "# %-5s %-6s %-58s %-9s %s" chain order instance inverted partition_chain]
foreach number [lsort -integer [dict keys $eco_chains]] {
  set order 0
  foreach name [dict get $eco_chains $number] {
    puts $channel [format "  %-5d %-6d %-58s %-9d %s" $number $order $name 1 -]
    incr order
  }
}
close $channel

# The new term meets the frozen next state of accept28 in one AND gate
# in front of its D pin.
set accept_pin [$accept findITerm D]
set frozen_next [$accept_pin getNet]
$accept_pin disconnect
set next_net [odb::dbNet_create $block termination_accept28_d]
set and_gate [odb::dbInst_create $block [$database findMaster AND2x2_ASAP7_75t_L] termination_accept28]
[$and_gate findITerm A] connect $frozen_next
[$and_gate findITerm B] connect $output_net
[$and_gate findITerm Y] connect $next_net
$accept_pin connect $next_net
set box [$accept getBBox]
place_new $and_gate [$box xMin] [$box yMin]
lappend added $and_gate
lappend edited_nets $frozen_next
foreach inst $registers {
  lappend edited_nets [[$inst findITerm QN] getNet]
}

# Every fragment net has exactly one driver.
foreach {name net} $net_of {
  set drivers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "net [$net getName] ($name) has $drivers drivers"
  }
}
global_connect

# ------------------------------------------------------------------
# Legalisation and routing
# ------------------------------------------------------------------

# Cells that kept their place and footprint are locked, so only new
# and resized ones move. A swap between LVT and SLVT keeps the layout
# of the cell, so it counts as unchanged. The nets of the cells that
# changed, and the nets whose pins changed, lose their wires and are
# routed again.
set rerouted {}

proc footprint {master} {
  regsub {_ASAP7_75t_S?L$} $master {} base
  return $base
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        continue
      }
    }
    lappend changed $inst
  }
  return $changed
}

# Legalises the changed cells, clears the wires to be routed again and
# ends the incremental global route. Returns the number of such nets.
proc legalise {before edited stage} {
  global block report_dir rerouted
  set changed [changed_cells $before]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets $edited
  foreach inst [changed_cells $before] {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$pin getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }

  set congestion_file $report_dir/${stage}_congestion.rpt
  file delete -force $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
  if {[regexp -all -line {^\s*violation type:} [read_text $congestion_file]]} {
    error "global route of the change left congestion, listed in $congestion_file"
  }
  return [llength $nets]
}

proc route_details {stage} {
  set drc_file $::report_dir/${stage}_drc.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  set violations [regexp -all -line {^\s*violation type:} [read_text $drc_file]]
  if {$violations} {
    write_db $::build_dir/${stage}_failed.odb
    error "detailed route left $violations violations, listed in $drc_file"
  }
}

proc read_text {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Routed parasitics come from the kit's extraction rules, as in the
# flow's final stage.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The frozen design signed off, so its cells are held with dont_touch
# and repair sizes and buffers the new logic alone. Setup is mended to
# zero where the change left a miss. Hold is judged on extracted wires
# only: on the global route's estimates the SRAM inputs read up to
# 36 ps of hold miss that extraction does not show. Hold buffers go on
# new nets, the threshold ports' nets and the chain net that the first
# new flop joins, since every other net is frozen, and the new paths get
# a margin of 6 ps. The finishing stage reads the constraints before
# any wire, so its port budgets may count from a register a few ps off
# the extracted mean (R23, R24), and its summary, which make
# eco-vrc_pipe holds to zero, may differ from sign-off's by that much.
set hold_margin 6

proc repair_change {setup hold} {
  global block frozen_places frozen_nets hold_nets hold_margin
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_places [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  if {$hold} {
    foreach net [$block getNets] {
      if {[dict exists $frozen_nets [$net getName]] && $net ni $hold_nets} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  global_route -start_incremental
  if {$setup} {
    repair_setup 0
  }
  if {$hold} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

proc misses {slacks} {
  return [expr {[lindex $slacks 0] < 0 || [lindex $slacks 1] < 0}]
}

# First round on the global route's estimates, as the route stage does
legalise $frozen_places $edited_nets eco_global_route
estimate_parasitics -global_routing
set estimated_slacks [worst_slacks]
if {[lindex $estimated_slacks 0] < 0} {
  set before [cell_places]
  repair_change 1 0
  legalise $before {} eco_global_repair
  estimate_parasitics -global_routing
}
route_details eco_route

# Extraction drops the router's patches, so the routed database is
# written before it, and every later round routes again.
save_stage 5_route
extract_corners $build_dir/5_route.spef
set eco_slacks [worst_slacks]
set routed_slacks $eco_slacks

# Later rounds on extracted wires
set repair_rounds 0
while {[misses $eco_slacks] && $repair_rounds < 2} {
  incr repair_rounds
  set before [cell_places]
  repair_change [expr {[lindex $eco_slacks 0] < 0}] [expr {[lindex $eco_slacks 1] < 0}]
  legalise $before {} eco_repair$repair_rounds
  route_details eco_repair$repair_rounds
  save_stage 5_route
  extract_corners $build_dir/5_route.spef
  set eco_slacks [worst_slacks]
}
check_slvt_share eco

# Sign-off holds clock pins to 60 ps of slew at the typical corner. The
# leaf is held to it at the slow corner, which is slower, so a pass here
# is a pass there.
set clock_slew_limit 60
set leaf_slew_final [leaf_slew $leaf_net]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set added_lines {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $frozen_places $name]} {
    lappend added_lines [format "  %-26s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    continue
  }
  lassign [dict get $frozen_places $name] master location
  if {$location ne [list $x $y]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}

set channel [open $report_dir/eco_changes.txt w]
puts $channel "Early ray termination merged into $frozen_db"
puts $channel ""
puts $channel [format "%-18s %s" fragment $fragment]
puts $channel [format "%-18s %d" registers_read [llength $registers]]
puts $channel [format "%-18s %d" registers_added [llength $new_registers]]
puts $channel [format "%-18s %s (%d flops before)" clock_leaf [$leaf_net getName] $leaf_flops]
puts $channel [format "%-18s chain %d, after flop %d (%s)" scan_chain $insert_chain $insert_position [string map {\\ {}} [$chain_before getName]]]
puts $channel [format "%-18s %d" cells_added [llength $added_lines]]
puts $channel [format "%-18s %d" cells_moved $moved]
puts $channel [format "%-18s %d" cells_resized $resized]
puts $channel [format "%-18s %d" fillers_removed $fillers_removed]
puts $channel [format "%-18s %d" nets_rerouted [llength [lsort -unique $rerouted]]]
puts $channel [format "%-18s %d" repair_rounds $repair_rounds]
puts $channel [format "%-18s %d" runtime_s [expr {[clock seconds] - $started}]]
puts $channel ""
puts $channel [format "%-18s %10s %10s %10s %10s" slack_ps frozen estimated routed final]
foreach label {setup_slow hold_fast} index {0 1} {
  puts $channel [format "%-18s %10.1f %10.1f %10.1f %10.1f" $label [lindex $frozen_slacks $index] \
    [lindex $estimated_slacks $index] [lindex $routed_slacks $index] [lindex $eco_slacks $index]]
}
puts $channel [format "%-18s %10.1f %10s %10s %10.1f" leaf_slew_slow $frozen_leaf_slew - - $leaf_slew_final]
puts $channel ""
puts $channel "Added cells (name, master, x and y in um)"
puts $channel [join [lsort $added_lines] "\n"]
close $channel
puts [exec cat $report_dir/eco_changes.txt]

report_checks -path_delay max -scenes slow -through [get_nets $output_name] -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/eco_timing.txt
report_checks -path_delay min -scenes fast -through [get_nets $output_name] -digits 1 >> $report_dir/eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1 >> $report_dir/eco_timing.txt

if {$leaf_slew_final > $clock_slew_limit} {
  file rename -force $build_dir/5_route.odb $build_dir/5_route_failed.odb
  error "clock leaf [$leaf_net getName] has $leaf_slew_final ps of slew at the slow corner, above $clock_slew_limit ps: give the new registers a leaf buffer of their own"
}
if {[misses $eco_slacks]} {
  file rename -force $build_dir/5_route.odb $build_dir/5_route_failed.odb
  error "timing misses remain after $repair_rounds repair rounds: setup [lindex $eco_slacks 0] ps, hold [lindex $eco_slacks 1] ps"
}
