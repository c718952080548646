# ------------------------------------------------------------------
# routed_eco.tcl          Top ECO on the repaired, routed database
# ------------------------------------------------------------------

# The last misses of the routed top sit on three kinds of wire, which
# this stage mends on the extracted parasitics of 5_2_repair:
#
# - Nets that cross a row of partitions. With every layer up to M6
#   blocked over the partitions, the router took them down the column
#   channels on M3, at about 39 ohm/um over 110 to 120 um, and their
#   slew at SS reached 0.51 ns against 0.32. They are routed again on
#   M6 and M7 alone: M7 crosses the partitions at a third of M3's
#   resistance.
# - Gates that stand far outside the box of the pins they connect to,
#   such as an inverter in the south strip between a driver and a
#   partition pin that both lie in the channel between the rows: the
#   channel held no rows during global placement. They move into the
#   box, and legalisation finds them a site there.
# - Leaf nets of the strip trees that span more than the limit below,
#   which put the clock slew at TT over 60 ps. Each gets a second leaf
#   buffer of the same cell, on the same parent net, for its far half.
#
# Hold is mended after the changes. Only new and moved cells may move
# in legalisation, and only the changed nets are routed again.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/vrc/facing_routed.tcl

# The routed stages run on 12 threads, pinned so that each repeats
# exactly; their detailed routes take most of their time.
set_thread_count 12

# Selection limits: a net is routed again on M6 and M7 when its pins
# span more than cross_span and its worst load slew at SS exceeds
# slew_select, or a path through it misses setup_select of setup slack.
set cross_span    50.0
set slew_select   270.0
set setup_select  25.0
# A gate moves when it stands further than this outside the box of the
# pins that it connects to
set move_distance 40.0
# A clock leaf net is split when its sinks span more than this
set leaf_span     60.0
set hold_margin   5

set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]

# ------------------------------------------------------------------
# Design and extracted timing
# ------------------------------------------------------------------

read_db $build_dir/5_2_repair.odb
read_timing_views
read_partition_liberty
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_cell_rules
set_platform_rc
set_grid_layer_rc
set block [ord::get_db_block]

# Placement estimates first, so that every net that the changes touch
# gets an estimate of its own; then the extracted parasitics over them
# for all the nets that stay as routed.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_repair.spef
}
report_stage_timing 5_3_eco_before
check_facing_before 5_3_eco 5_2_repair

proc um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin positions of a net, in dbu
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_xy $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [bterm_xy $bterm]
  }
  return $points
}

proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc worst_property {pins property} {
  set worst {}
  foreach pin $pins {
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set value [get_property $pin $property]
    if {$value eq "" || [string is alpha $value]} {
      continue
    }
    if {$worst eq "" || ($property eq "slew_max" && $value > $worst) || ($property ne "slew_max" && $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------

set cross_nets {}
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set points [net_points $net]
  if {[llength $points] < 2} {
    continue
  }
  lassign [span $points] dx dy
  if {[um [expr {max($dx, $dy)}]] < $cross_span} {
    continue
  }
  incr long_nets
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [sta_pin $iterm]
    } else {
      lappend loads [sta_pin $iterm]
    }
  }
  set slew  [worst_property $loads slew_max]
  set slack [worst_property [concat $loads [list $driver]] slack_max]
  if {($slew ne "" && $slew > $slew_select) || ($slack ne "" && $slack < $setup_select)} {
    lappend cross_nets $net
    puts [format "eco: cross net %-28s span %6.1f x %6.1f um  slew %6.1f ps  slack %6.1f ps" \
      [$net getName] [um $dx] [um $dy] [expr {$slew eq "" ? 0 : $slew}] [expr {$slack eq "" ? 0 : $slack}]]
  }
}
puts "eco: $long_nets signal nets span more than $cross_span um, [llength $cross_nets] of them selected"

# Gates that stand far outside the box of the pins they connect to: a
# detour that no wire layer mends, such as an inverter in the south
# strip between a driver and a partition pin that both lie in the
# channel between the rows.
set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
    continue
  }
  set others {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      set clocked 1
      break
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend others [pin_xy $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [bterm_xy $bterm]
    }
  }
  if {$clocked || [llength $others] < 2} {
    continue
  }
  set xs [lsort -integer [lmap point $others {lindex $point 0}]]
  set ys [lsort -integer [lmap point $others {lindex $point 1}]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cx [expr {min(max($x, [lindex $xs 0]), [lindex $xs end])}]
  set cy [expr {min(max($y, [lindex $ys 0]), [lindex $ys end])}]
  set distance [um [expr {abs($cx - $x) + abs($cy - $y)}]]
  if {$distance > $move_distance} {
    lappend moves $inst [list $cx $cy]
    puts [format "eco: move %-20s %-22s %6.1f um outside the box of its pins" [$inst getName] [$master getName] $distance]
  }
}
puts "eco: [expr {[llength $moves] / 2}] gates move into the box of their pins"

# Wide clock leaves
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
    lappend sinks $iterm
  }
  if {!$flops_only || [llength $sinks] < 2} {
    continue
  }
  set points {}
  foreach iterm $sinks {
    lappend points [pin_xy $iterm]
  }
  lassign [span $points] dx dy
  if {[um [expr {max($dx, $dy)}]] > $leaf_span} {
    lappend leaves $net
    puts [format "eco: clock leaf %-32s %3d sinks over %6.1f x %6.1f um" [$net getName] [llength $sinks] [um $dx] [um $dy]]
  }
}
puts "eco: [llength $leaves] clock leaf nets to split"

if {$dry_run} {
  puts "eco: dry run, nothing changed"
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

# Leaves clocked too early for the facing registers' window are delayed
# before the stage's own changes (flow/vrc/facing_routed.tcl).
set facing_nets [repair_facing_early 5_3_eco facing_delay_5_3_eco]

# Moves: the gate goes to the nearest point of the box, and
# legalisation finds it a site there. Those of its nets that still
# span more than cross_span join the nets routed on M6 and M7.
set moved {}
foreach {inst xy} $moves {
  lassign $xy x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  lappend moved [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lassign [span [net_points $net]] dx dy
      if {[um [expr {max($dx, $dy)}]] >= $cross_span} {
        lappend cross_nets $net
      }
    }
  }
}

# Split: the sinks are halved along the longer side, and the half
# further from the driver gets a buffer of the driver's cell at its
# centre, on the driver's own input net.
set split_count 0
foreach net $leaves {
  set driver [driver_of $net]
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks $iterm
    }
  }
  set points {}
  foreach iterm $sinks {
    lappend points [pin_xy $iterm]
  }
  lassign [span $points] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks point $points {
    lappend keyed [list [lindex $point $axis] $iterm $point]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lrange $keyed 0 [expr {$half - 1}]]
  set high [lrange $keyed $half end]
  lassign [pin_xy $driver] dxy_x dxy_y
  set driver_coord [expr {$axis == 0 ? $dxy_x : $dxy_y}]
  set low_mid  [lindex [lindex $low end] 0]
  set high_mid [lindex [lindex $high 0] 0]
  if {abs($driver_coord - $low_mid) > abs($driver_coord - $high_mid)} {
    set far $low
  } else {
    set far $high
  }
  set sx 0
  set sy 0
  foreach entry $far {
    lassign [lindex $entry 2] px py
    incr sx $px
    incr sy $py
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set name eco_clock_split_$split_count
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set new_buffer [odb::dbInst_create $block $master $name]
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$new_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  $new_buffer setLocation $cx $cy
  $new_buffer setPlacementStatus PLACED
  puts [format "eco: %s (%s) takes %d of %d sinks of %s" $name [$master getName] [llength $far] [llength $sinks] [$net getName]]
  incr split_count
}
global_connect

# Hold after the changes
set_cell_rules
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_repair.spef
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage_timing 5_3_eco_changed
check_facing_changed 5_3_eco

# Legalisation moves only new, moved and resized cells.
set moving {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || $name in $moved} {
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

# The nets of every added, moved or resized cell lose their wires, and
# so do the selected crossing nets.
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
set cross_nets [lsort -unique $cross_nets]
set changed [lsort -unique [concat $changed $cross_nets]]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The global router gives the layer range of non-leaf clock nets to any
# clock-typed net without a register clock pin. The crossing nets take
# that type while the router runs, with M6 and M7 as the range, and the
# signal type again before the detailed router reads them.
#
# The global router runs over the whole design, so that the new routes
# meet the usage of all the others, but it rewrites every net's guides.
# The nets that keep their wires get their old guides back, and the
# detailed router sees the same state as after the repair stage.
set kept {}
foreach net [$block getNets] {
  if {$net in $changed} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend kept $net $guides
}
foreach net $cross_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set congestion_file $report_dir/5_3_eco_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
foreach net $cross_nets {
  $net setSigType SIGNAL
}
set restored 0
foreach {net guides} $kept {
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr restored
  }
}
puts "eco: $restored guides of [expr {[llength $kept] / 2}] routed nets restored"
set overflow 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: global route left $overflow congested gcells"
if {$overflow} {
  error "global route left $overflow congested gcells, listed in $congestion_file"
}
puts "eco: [llength $moving] cells added, moved or resized, [llength $cross_nets] crossing nets on M6 and M7, [llength $changed] nets routed again"

detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set channel [open $report_dir/5_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $report_dir/5_3_eco_summary.txt w]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" gates_moved [llength $moved]]
puts $channel [format "%-18s %d" clock_leaves_split $split_count]
puts $channel [format "%-18s %d" crossing_nets [llength $cross_nets]]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage 5_3_eco_failed
  error "detailed route left $violations violations, listed in $report_dir/5_3_eco_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage 5_3_eco
