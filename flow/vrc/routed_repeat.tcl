# ------------------------------------------------------------------
# routed_repeat.tcl       Repeaters along routed wires of the top
# ------------------------------------------------------------------

# After driver sizing (5_4_size) the slew misses left at the top sit
# behind wires whose own resistance sets the slew: nets that cross a
# partition row detour through the column channels, and a stronger
# driver cannot shorten them. The configuration nets into the
# partition pins are of the same kind; the partition's timing view
# gives those pins no transition limit, but the partition was timed
# with the budgeted drive of a BUFx4 at each input.
#
# This stage walks each such net's routed wire, on the extracted
# parasitics of 5_4_size, and puts repeaters along it:
#
# - the wire is read as a graph of its routed segments, and each load
#   is reached from the driver along it, so that the repeaters follow
#   the detour that the router took, not a Steiner estimate;
# - going out from the driver (or from the last repeater), a repeater
#   goes where the Elmore delay of the wire behind it reaches
#   repeat_delay, and it drives every load beyond that point;
# - the net's own driver, if a buffer or inverter, takes a strong cell,
#   and any other driver gets a repeater beside it, since a weak driver
#   left in front of a long first wire kept 0.5 ns of slew (R15);
# - a constant whose tie cell drives loads across the die gets a tie
#   cell beside each far load;
# - a clock leaf whose sinks still see too much slew has its buffer
#   moved to the middle of its sinks; a second leaf buffer on the parent
#   net, as the routed ECO adds, delayed a sibling leaf by 25 ps at FF
#   and broke hold on 60 endpoints (-18.7 ps) in the stage's first run,
#   and second leaf buffers on the leaf net broke hold and port skew.
#
# Hold and the setup misses left are mended after the changes. Only the
# new and resized cells move in legalisation, and only their nets are
# routed again.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/repair.tcl
source flow/vrc/reroute.tcl
source flow/vrc/facing_routed.tcl

# The routed stages run on 12 threads, pinned so that each repeats
# exactly; their detailed routes take most of their time.
set_thread_count 12

# Selection at SS: a signal net is taken when an input pin on it sees
# more slew than slew_select (ps), partition pins included. A clock
# leaf is listed when a sink sees more than clock_slew_select.
set slew_select       290.0
set clock_slew_select 58.0
# Repeater spacing: the Elmore delay of the wire between two repeaters
# (ps), estimated from each layer's resistance and wire_ff_per_um. Nets
# whose wire needs no repeater by this estimate are reported and left.
set repeat_delay      25.0
set layer_ohm_per_um  {M1 70.4 M2 46.2 M3 36.3 M4 20.3 M5 19.3 M6 11.9 M7 12.5}
set wire_ff_per_um    0.2
set repeater_cell     BUFx12f_ASAP7_75t_L
# The net's own driver: a buffer or inverter weaker than these takes the
# strong cell; any other driver gets a repeater beside it.
set strong_buffer     BUFx16f_ASAP7_75t_L
set strong_inverter   INVx8_ASAP7_75t_L
set strong_buffers    {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set strong_inverters  {INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
# A constant's load further than tie_span (um) from its tie cell gets a
# tie cell of its own beside it.
set tie_span          20.0
# A listed clock leaf's buffer further than clock_move_span (um) from
# the middle of its sinks moves there, in the first pass only.
set clock_move_span   10.0
set move_clock_leaves [expr {![info exists ::env(MOVE_CLOCK_LEAVES)] || $::env(MOVE_CLOCK_LEAVES) ne "0"}]
# Sites kept free on each side of a moving cell in legalisation.
set moving_padding    1
set hold_margin       5
set setup_margin      3

set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "5_4_size"}]
set stage [expr {[info exists ::env(REPEAT_STAGE)] ? $::env(REPEAT_STAGE) : "5_5_repeat"}]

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
# The global router gives the clock range to clock nets without a
# register clock pin, the trunks. A trunk routed again here, the parent
# of a moved leaf buffer, keeps M6 and M7 as the repaired top's trunks
# have them: with the stage's clock range of M4 to M7 it went to M4 and
# M5 in R17, its far inputs rose from 117 to 152 ps of slew at SS, and
# every leaf on it clocked 13 to 27 ps later.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement estimates first, so that every net that the changes touch
# gets an estimate of its own; then the extracted parasitics over them
# for all the nets that stay as routed.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
report_stage_timing ${stage}_before
check_facing_before $stage $source_stage
report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_before_electrical.txt

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# ------------------------------------------------------------------
# Routed wire as a graph
# ------------------------------------------------------------------

# Graph of the segments, with nodes at their ends and wherever an end
# of one lies inside another. Layers are merged at a point, which the
# vias join anyway. Returns a dict: nodes (key -> {x y}) and edges
# (key -> list of {other length_um ohm}).
proc wire_graph {net} {
  set segments [wire_segments $net]
  set points {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set points "$x1,$y1" [list $x1 $y1]
    dict set points "$x2,$y2" [list $x2 $y2]
  }
  set edges {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 layer
    if {$x1 == $x2 && $y1 == $y2} {
      continue
    }
    set ohm 0.0
    if {[dict exists $::layer_ohm_per_um $layer]} {
      set ohm [dict get $::layer_ohm_per_um $layer]
    }
    # Points inside the segment, in order along it
    set inner {}
    dict for {key point} $points {
      lassign $point px py
      if {$x1 == $x2 && $px == $x1 && $py > min($y1, $y2) && $py < max($y1, $y2)} {
        lappend inner [list [expr {abs($py - $y1)}] $key]
      } elseif {$y1 == $y2 && $py == $y1 && $px > min($x1, $x2) && $px < max($x1, $x2)} {
        lappend inner [list [expr {abs($px - $x1)}] $key]
      }
    }
    set chain [list "$x1,$y1"]
    foreach entry [lsort -integer -index 0 $inner] {
      lappend chain [lindex $entry 1]
    }
    lappend chain "$x2,$y2"
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set a [lindex $chain [expr {$i - 1}]]
      set b [lindex $chain $i]
      lassign [dict get $points $a] ax ay
      lassign [dict get $points $b] bx by
      set length [um [expr {abs($bx - $ax) + abs($by - $ay)}]]
      dict lappend edges $a [list $b $length $ohm]
      dict lappend edges $b [list $a $length $ohm]
    }
  }
  # A pin joins the wires that reach it at different access points:
  # the nodes inside its box are joined by edges of no length.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    dict for {key point} $points {
      lassign $point px py
      if {$px >= [$box xMin] - 20 && $px <= [$box xMax] + 20 && $py >= [$box yMin] - 20 && $py <= [$box yMax] + 20} {
        lappend inside $key
      }
    }
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set a [lindex $inside 0]
      set b [lindex $inside $i]
      dict lappend edges $a [list $b 0.0 0.0]
      dict lappend edges $b [list $a 0.0 0.0]
    }
  }
  return [dict create nodes $points edges $edges]
}

proc nearest_node {graph xy} {
  lassign $xy x y
  set best {}
  set best_distance {}
  dict for {key point} [dict get $graph nodes] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return $best
}

# Shortest paths from the driver's node along the wire. Returns a dict:
# distance (key -> um) and parent (key -> {parent length_um ohm}).
proc wire_tree {graph root} {
  set distance [dict create $root 0.0]
  set parent [dict create]
  set done [dict create]
  set edges [dict get $graph edges]
  while {1} {
    set best {}
    dict for {key value} $distance {
      if {![dict exists $done $key] && ($best eq "" || $value < [dict get $distance $best])} {
        set best $key
      }
    }
    if {$best eq ""} {
      break
    }
    dict set done $best 1
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge other length ohm
      set candidate [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $other] || $candidate < [dict get $distance $other]} {
        dict set distance $other $candidate
        dict set parent $other [list $best $length $ohm]
      }
    }
  }
  return [dict create distance $distance parent $parent]
}

# Repeater points of a net. Going out from the root, each edge adds its
# resistance and capacitance to what lies behind the last repeater; a
# repeater goes where 0.5 R C reaches repeat_delay, and the sum starts
# again from it. Returns a list of {x y distance_um child_key}, child_key
# being the node at the far end of the edge that holds the repeater.
proc repeater_points {graph tree root} {
  set children [dict create]
  dict for {child entry} [dict get $tree parent] {
    dict lappend children [lindex $entry 0] $child
  }
  set points {}
  # Stack of {key ohm_behind um_behind}
  set stack [list [list $root 0.0 0.0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] key ohm_behind um_behind
    set stack [lrange $stack 0 end-1]
    if {![dict exists $children $key]} {
      continue
    }
    lassign [dict get $graph nodes $key] kx ky
    foreach child [dict get $children $key] {
      lassign [dict get $tree parent $child] from length ohm
      lassign [dict get $graph nodes $child] cx cy
      set r $ohm_behind
      set l $um_behind
      set along 0.0
      # Step along the edge a micron at a time.
      while {$along < $length} {
        set step [expr {min(1.0, $length - $along)}]
        set along [expr {$along + $step}]
        set r [expr {$r + $step * $ohm}]
        set l [expr {$l + $step}]
        if {0.5 * $r * $l * $::wire_ff_per_um * 1e-3 >= $::repeat_delay && $along < $length} {
          set fraction [expr {$along / $length}]
          set x [expr {round($kx + ($cx - $kx) * $fraction)}]
          set y [expr {round($ky + ($cy - $ky) * $fraction)}]
          lappend points [list $x $y [expr {[dict get $tree distance $key] + $along}] $child]
          set r 0.0
          set l 0.0
        }
      }
      lappend stack [list $child $r $l]
    }
  }
  return $points
}

# Whether node key lies in the subtree below (or at) node top
proc in_subtree {tree key top} {
  while {1} {
    if {$key eq $top} {
      return 1
    }
    if {![dict exists $tree parent $key]} {
      return 0
    }
    set key [lindex [dict get $tree parent $key] 0]
  }
}

# ------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------

set signal_nets {}
set clock_leaves {}
set tie_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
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
    set slew [pin_value [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$type eq "CLOCK"} {
    if {$driver ne "NULL" && $flops_only && [string match BUF* [[[$driver getInst] getMaster] getName]] \
        && $worst_slew > $clock_slew_select} {
      lappend clock_leaves $net
      puts [format "repeat: clock leaf %-34s slew %5.1f ps" [$net getName] $worst_slew]
    }
    continue
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    if {$worst_slew > $slew_select} {
      lappend tie_nets $net
    }
    continue
  }
  if {$worst_slew > $slew_select} {
    lappend signal_nets $net
  }
}
puts "repeat: [llength $signal_nets] signal nets, [llength $tie_nets] tie nets and [llength $clock_leaves] clock leaves selected"

# Repeater plans: net -> list of {x y distance child_key}, and the
# tree and load nodes that the insertion needs.
set plans {}
set unplanned 0
foreach net $signal_nets {
  set graph [wire_graph $net]
  if {![dict size [dict get $graph nodes]]} {
    puts "repeat: net [$net getName] has no routed wire, left"
    incr unplanned
    continue
  }
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [pin_xy $iterm]
    }
  }
  if {$driver_xy eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_xy [bterm_xy $bterm]
      }
    }
  }
  if {$driver_xy eq ""} {
    puts "repeat: net [$net getName] has no driver, left"
    incr unplanned
    continue
  }
  set root [nearest_node $graph $driver_xy]
  set tree [wire_tree $graph $root]
  set loads {}
  set reached 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set key [nearest_node $graph [pin_xy $iterm]]
    if {![dict exists $tree distance $key]} {
      set reached 0
    }
    lappend loads [list $iterm $key]
  }
  if {!$reached} {
    puts "repeat: net [$net getName] has a load that its wire does not reach, left"
    incr unplanned
    continue
  }
  set points [repeater_points $graph $tree $root]
  set far 0.0
  foreach load $loads {
    set far [expr {max($far, [dict get $tree distance [lindex $load 1]])}]
  }
  puts [format "repeat: net %-30s %3d loads, wire %6.1f um to the furthest, %d repeaters" \
    [$net getName] [llength $loads] $far [llength $points]]
  if {![llength $points]} {
    incr unplanned
    continue
  }
  lappend plans [list $net $tree $loads $points [dict get $graph nodes $root] $root]
}
puts "repeat: [llength $plans] nets get repeaters, $unplanned selected nets are left as they are"

if {$dry_run} {
  puts "repeat: dry run, nothing changed"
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
set facing_nets [repair_facing_early $stage facing_delay_$stage]

# A resized driver leaves the estimator's parasitics invalid, and the
# next insert_buffer then stops with EST-0104 (the second pass of R29,
# whose first net's driver was resized). The estimates serve only the
# insertion here; the stage estimates and reads the extraction again
# after it.
proc refresh_estimates {} {
  estimate_parasitics -placement
}

# Repeaters of a net go in from the furthest out, so that each nearer
# one drives the loads beyond it that no further repeater took, and the
# inputs of the further repeaters next below it.
set repeaters 0
set drivers_resized 0
foreach plan $plans {
  lassign $plan net tree loads points root_xy root
  set net_name [$net getName]
  # The net's own driver is made strong, or gets a repeater beside it.
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![$inst isFixed]} {
      if {$master ni $strong_buffers} {
        replace_cell [sta::find_instance [$inst getName]] $strong_buffer
        incr drivers_resized
        refresh_estimates
      }
    } elseif {[string match INVx* $master] && ![$inst isFixed]} {
      if {$master ni $strong_inverters} {
        replace_cell [sta::find_instance [$inst getName]] $strong_inverter
        incr drivers_resized
        refresh_estimates
      }
    } else {
      lappend points [list {*}$root_xy 0.0 $root]
    }
  }
  # Items: {instance pin key distance}
  set items {}
  foreach load $loads {
    lassign $load iterm key
    lappend items [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $key [dict get $tree distance $key]]
  }
  foreach point [lsort -real -decreasing -index 2 $points] {
    lassign $point x y distance child
    set taken {}
    set kept {}
    foreach item $items {
      lassign $item inst_name pin_name key item_distance
      if {$item_distance > $distance && [in_subtree $tree $key $child]} {
        lappend taken $item
      } else {
        lappend kept $item
      }
    }
    if {![llength $taken]} {
      continue
    }
    set pins {}
    foreach item $taken {
      set pin [sta::find_pin [lindex $item 0]/[lindex $item 1]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no pin [lindex $item 0]/[lindex $item 1] on net $net_name"
      }
      lappend pins $pin
    }
    # insert_buffer appends a number to the names that it is given, so
    # the new repeater is found as the driver of its first load.
    insert_buffer -buffer_cell $repeater_cell -net [sta::find_net $net_name] -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name repeat_buffer_ -net_name repeat_net_
    lassign [lindex $taken 0] inst_name pin_name
    set new_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set repeater {}
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "" || [[$repeater getMaster] getName] ne $repeater_cell} {
      error "no repeater found on the new net [$new_net getName] of $net_name"
    }
    # The new repeater is an item of the original net at its own point.
    set input {}
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        set input [[$iterm getMTerm] getName]
      }
    }
    set items [concat $kept [list [list [$repeater getName] $input $child $distance]]]
    incr repeaters
  }
}
puts "repeat: $repeaters repeaters inserted, $drivers_resized drivers resized"

# Constants: each load far from its tie cell gets a tie cell of the
# same kind beside it, on a net of its own.
set ties_added 0
foreach net $tie_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_xy $driver] dx dy
  set master [[$driver getInst] getMaster]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [pin_xy $iterm] lx ly
    if {[um [expr {abs($lx - $dx) + abs($ly - $dy)}]] <= $tie_span} {
      continue
    }
    set name repeat_tie_$ties_added
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    $tie_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $tie_net
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $tie_net
      }
    }
    $tie setLocation $lx $ly
    $tie setPlacementStatus PLACED
    incr ties_added
  }
  # A tie cell left with no load goes.
  if {[llength [$net getITerms]] == 1} {
    set inst [$driver getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
puts "repeat: $ties_added tie cells added beside their loads"

# Clock leaves: a listed leaf's buffer moves to the middle of its sinks'
# bounding box, when it lies further than clock_move_span from it, so
# that no sink is further along the leaf's wire than half its spread.
# No stage is added: a second leaf buffer among the far sinks alone
# (this stage's first trials) made the finishing stage read the leaf as
# a trunk with flops on it and buffer each near flop after the last
# repair (hold at FF -5.6 ps), and it clocked the far port registers
# 34 ps later, over the port skew window (53.9 ps at SS against 45.5).
# The move has the leaf's parent net routed again; only the first pass
# moves (MOVE_CLOCK_LEAVES), so that the second pass repairs hold with
# every clock net routed and extracted.
set moved_leaves {}
foreach net $clock_leaves {
  set net_name [$net getName]
  set driver NULL
  set x_min {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [pin_xy $iterm] x y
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
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set cx [expr {($x_min + $x_max) / 2}]
  set cy [expr {($y_min + $y_max) / 2}]
  lassign [pin_xy $driver] dx dy
  set distance [um [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  if {$distance <= $clock_move_span} {
    puts [format "repeat: clock leaf %s: its buffer lies %.1f um from the middle of its sinks, left" $net_name $distance]
    continue
  }
  if {!$move_clock_leaves} {
    puts [format "repeat: clock leaf %s: its buffer lies %.1f um from the middle of its sinks, listed only" $net_name $distance]
    continue
  }
  $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
  $inst setPlacementStatus PLACED
  lappend moved_leaves [$inst getName]
  puts [format "repeat: clock leaf %s: its buffer %s moved %.1f um to the middle of its %d sinks (%.1f x %.1f um)" \
    $net_name [$inst getName] $distance [expr {[llength [$net getITerms]] - 1}] [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]]]
}
puts "repeat: [llength $moved_leaves] clock leaf buffers moved"

global_connect

# Hold, then the setup misses left, on the estimates of the changed
# nets and the extraction of the rest
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
report_stage_timing ${stage}_inserted
repair_timing -hold -hold_margin $hold_margin -verbose
# Setup repair as flow/lib/repair.tcl's repair_setup, but without
# buffer removal: removing a buffer joins two routed nets, and the
# incremental global router then stopped on the joined net (GRT-0703,
# no segment reaches the pin position).
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $::dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
set_cell_rules
report_stage_timing ${stage}_changed
check_facing_changed $stage
check_slvt_share $stage

# Legalisation moves only new and resized cells. A cell that only took
# another threshold voltage keeps its place and its wires, since the
# platform's views of one cell in each flavour differ only in their
# implant layers; in the stage's first run with clock leaves split, the
# wires of such a cell's nets were routed again, and one of them, at an
# input under an M7 strap's via stack, kept two shorts to VDD on M3
# through three routes.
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
# Each moving cell keeps one site free on either side. In R28's first
# pass, which legalised them abutting, 45 of the 174 violations that the
# route left were M2 shorts between a new repeater's pin access and its
# neighbour's, and the route stopped once on a neighbour's pin left
# without access (DRT-1231); the north strip's rows are 28% full.
set padded {}
foreach name $moving {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend padded [sta::find_instance $name]
  }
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
puts "repeat: [llength $moving] cells added or resized, $vt_swaps given another threshold voltage in place, [llength $changed] nets routed again"
global_route -end_incremental

# The changed nets are routed in detail, and those in and beside what a
# route leaves are routed again (reroute.tcl).
set routing [route_changed_nets $changed repeat]
set attempt [dict get $routing routes]
set rerouted_nets [dict get $routing rerouted]
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set channel [open $report_dir/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $report_dir/${stage}_summary.txt w]
puts $channel [format "%-18s %d" signal_nets [llength $signal_nets]]
puts $channel [format "%-18s %d" nets_repeated [llength $plans]]
puts $channel [format "%-18s %d" nets_left $unplanned]
puts $channel [format "%-18s %d" repeaters $repeaters]
puts $channel [format "%-18s %d" drivers_resized $drivers_resized]
puts $channel [format "%-18s %d" tie_nets [llength $tie_nets]]
puts $channel [format "%-18s %d" ties_added $ties_added]
puts $channel [format "%-18s %d" clock_leaves_over [llength $clock_leaves]]
puts $channel [format "%-18s %d" clock_leaves_moved [llength $moved_leaves]]
puts $channel [format "%-18s %d" cells_changed [llength $moving]]
puts $channel [format "%-18s %d" vt_swaps_in_place $vt_swaps]
puts $channel [format "%-18s %d" nets_routed_again [llength $changed]]
puts $channel [format "%-18s %d" nets_routed_after [llength [lsort -unique $rerouted_nets]]]
puts $channel [format "%-18s %d" routes $attempt]
puts $channel [format "%-18s %d" drc_violations $violations]
close $channel
if {$violations} {
  save_stage ${stage}_failed
  error "detailed route left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}
check_supplies -dont_require_terminals
save_stage $stage
