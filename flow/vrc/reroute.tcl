# ------------------------------------------------------------------
# reroute.tcl             Incremental routes of the top's routed stages
# ------------------------------------------------------------------

# Sourced by the routed stages that change cells on the routed top
# (routed_repeat.tcl, routed_drive.tcl). After the stage's incremental
# global route, route_changed_nets routes the changed nets in detail,
# and routes again the nets in and beside what a route leaves:
#
# The incremental detailed route can stop with DRT-1231 (a pin without
# an access point) on a net that was not routed again, whose pin lost
# its access to a new neighbour; in the repeater stage's first run with
# clock leaves split it stopped so on a flop's SE pin in its third
# iteration, and its second route then left three shorts to VDD on M3
# beside the die's north edge. The wires of the nets of such pins, or
# of the nets in and beside a violation, are destroyed, and the route is
# run again on widened guides, up to max_routes routes in all; a route
# that leaves more violations than the one before it, or the max_stalls
# route that leaves no fewer, ends the retries. Violations left after
# that fail the calling stage.

# A violation left after a route takes, besides its own nets, every
# signal net of the cells within route_window (um) of it and every
# signal net whose routed wire passes within wire_window (um) of it;
# these are routed again with each of their global guides widened by
# guide_spread gcells on every side and opened to every layer. Both
# windows grow by their own size after each route that leaves no fewer
# violations than the one before it.
set route_window      0.5
set wire_window       2.0
set guide_spread      2
set max_routes        5
set max_stalls        2

# Segments of a net's wire: {x1 y1 x2 y2 layer} in dbu. A path or
# junction starts afresh; a via keeps the point and changes the layer;
# patches (rectangles) add nothing. Every point also stands as a
# segment of no length, since the router writes a via where two wires
# cross as a path of one point, inside both wires.
proc wire_segments {net} {
  set wire [$net getWire]
  set segments {}
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 2 3}} {
      set previous {}
    } elseif {$op in {4 5}} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      lappend segments [list $x $y $x $y $layer]
      if {[llength $previous] == 2 && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
        lappend segments [list [lindex $previous 0] [lindex $previous 1] $x $y $layer]
      }
      set previous [list $x $y]
    }
  }
  return $segments
}

# The parts of a box outside every partition outline, as boxes: the box
# is cut at the outlines' edges and the pieces inside an outline left
# out. With pieces cut at the outlines themselves, off the gcell grid,
# the stage's route stopped in its third guide tile iteration with the
# library error vector<bool>::_M_fill_insert (R29).
proc outside_partitions {x0 y0 x1 y1} {
  global partition_boxes gcell_size
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $partition_boxes {
    lassign $box px0 py0 px1 py1
    foreach x [list $px0 $px1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $py0 $py1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pieces {}
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
      set cx0 [lindex $xs $i]
      set cx1 [lindex $xs [expr {$i + 1}]]
      set cy0 [lindex $ys $j]
      set cy1 [lindex $ys [expr {$j + 1}]]
      set inside 0
      foreach box $partition_boxes {
        lassign $box px0 py0 px1 py1
        if {$cx0 >= $px0 && $cx1 <= $px1 && $cy0 >= $py0 && $cy1 <= $py1} {
          set inside 1
          break
        }
      }
      # Each piece is shrunk to whole gcells, since the outlines lie off
      # the gcell grid; a piece of less than a gcell is left out.
      set cx0 [expr {(($cx0 + $gcell_size - 1) / $gcell_size) * $gcell_size}]
      set cy0 [expr {(($cy0 + $gcell_size - 1) / $gcell_size) * $gcell_size}]
      set cx1 [expr {($cx1 / $gcell_size) * $gcell_size}]
      set cy1 [expr {($cy1 / $gcell_size) * $gcell_size}]
      if {!$inside && $cx1 > $cx0 && $cy1 > $cy0} {
        lappend pieces [list $cx0 $cy0 $cx1 $cy1]
      }
    }
  }
  return $pieces
}

# A signal net keeps its global guides, which reach a partition's pins
# inside its outline, and gains each of them widened by guide_spread
# gcells on every side and opened to every layer, but over a partition
# only to the layers that its view leaves free; a net without a guide
# takes the box around its pins. In the stage's first run with widened guides,
# the route left four violations, three of them M6 wires over a
# partition's outline (R29). Clock nets keep their guides, so that
# trunks stay on M6 and M7 (R18).
#
# With clip set (the routes after the first), a net without a pin on a
# partition keeps none of its guides as they were: on the layers that
# the views block, its guides end at the last whole gcell outside each
# partition, and only the gcells of its own cell pins are open on every
# layer. A global guide on a gcell that a partition's edge cuts lets the
# detailed router run a wire along the edge: in R30's rebuilt top the
# first repeater pass left one M6 short between repeat_net_13004, which
# runs up the column channel on u_pipe1's west edge, and u_pipe1's
# obstruction, 59 nm inside the outline, and the retry of that net alone
# on its widened guides left the same short.
proc widen_guides {net {clip 0}} {
  global block die gcell_size guide_spread guide_layers blocked_layers
  if {[$net getSigType] ne "SIGNAL"} {
    return
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set on_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_partition 1
    }
  }
  if {$clip && !$on_partition} {
    $net clearGuides
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set pin_gcells [list \
        [expr {max([$die xMin], ([$box xMin] / $gcell_size) * $gcell_size)}] \
        [expr {max([$die yMin], ([$box yMin] / $gcell_size) * $gcell_size)}] \
        [expr {min([$die xMax], (([$box xMax] + $gcell_size - 1) / $gcell_size) * $gcell_size)}] \
        [expr {min([$die yMax], (([$box yMax] + $gcell_size - 1) / $gcell_size) * $gcell_size)}]]
      for {set i 0} {$i < [llength $guide_layers]} {incr i} {
        set layer [lindex $guide_layers $i]
        set above [lindex $guide_layers [expr {min($i + 1, [llength $guide_layers] - 1)}]]
        set rect [odb::Rect]
        $rect init {*}$pin_gcells
        foreach via_layer [lsort -unique [list $layer $above]] {
          set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
          $guide setIsConnectedToTerm 1
        }
      }
    }
  }
  if {![llength $boxes]} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
      error "net [$net getName] has neither a global guide nor a cell pin"
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set spread [expr {$guide_spread * $gcell_size}]
  foreach box [lsort -unique $boxes] {
    lassign $box x0 y0 x1 y1
    set wide [list [expr {max([$die xMin], $x0 - $spread)}] [expr {max([$die yMin], $y0 - $spread)}] \
                   [expr {min([$die xMax], $x1 + $spread)}] [expr {min([$die yMax], $y1 + $spread)}]]
    set outside [outside_partitions {*}$wide]
    for {set i 0} {$i < [llength $guide_layers]} {incr i} {
      set layer [lindex $guide_layers $i]
      set above [lindex $guide_layers [expr {min($i + 1, [llength $guide_layers] - 1)}]]
      if {[$layer getName] in $blocked_layers} {
        set pieces $outside
      } else {
        set pieces [list $wide]
      }
      foreach piece $pieces {
        set rect [odb::Rect]
        $rect init {*}$piece
        foreach via_layer [lsort -unique [list $layer $above]] {
          set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
          $guide setIsConnectedToTerm 1
        }
      }
    }
  }
}

# Routes the changed nets (a list of dbNet) in detail after the stage's
# incremental global route, with the retries above; the violation report
# is REPORT_DIR/STAGE_drc.rpt. Returns a dict: routes (the number of
# detailed routes run) and rerouted (the names of the nets routed again
# after the first).
proc route_changed_nets {changed prefix} {
  global block dbu report_dir stage signal_layers die gcell_size guide_layers partition_boxes blocked_layers
  global max_routes max_stalls route_window wire_window

  set rerouted_nets {}
  set die [$block getDieArea]
  set gcell_xs [[$block getGCellGrid] getGridX]
  if {[llength $gcell_xs] < 2} {
    error "the block has no gcell grid to widen guides on"
  }
  set gcell_size [expr {[lindex $gcell_xs 1] - [lindex $gcell_xs 0]}]
  # Guides on every routing layer from M1, where the cells' pins lie, to
  # the top signal layer.
  set guide_layers {}
  set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
  for {set level 1} {$level <= $top_level} {incr level} {
    lappend guide_layers [[ord::get_db_tech] findRoutingLayer $level]
  }

  # The partitions' outlines, and the layers that their views block.
  set partition_boxes {}
  set blocked_layers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach obstruction [[$inst getMaster] getObstructions] {
      lappend blocked_layers [[$obstruction getTechLayer] getName]
    }
  }
  set blocked_layers [lsort -unique $blocked_layers]
  if {![llength $partition_boxes] || ![llength $blocked_layers]} {
    error "no partition outline or blocked layer found for the guides"
  }

  # The first route already gives every signal net that it routes
  # widened guides. The retry below, tried in a scratch folder on R28's
  # result with 174 violations, ended clean; the stage's own run of the
  # same retry after its second route stalled at 181 (R29).
  foreach net $changed {
    widen_guides $net
  }
  set previous_violations {}
  set stalls 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    set nets {}
    if {$failed} {
      set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $route_log]]
      if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= $max_routes} {
        error "detailed route stopped: $message"
      }
      set cause "a pin without access"
      foreach line $pins {
        regexp {^Pin (\S+)/([^/\s]+) does not have} $line -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          error "detailed route named a pin of an unknown instance: $line"
        }
        lappend nets [[$inst findITerm $pin_name] getNet]
      }
    } else {
      set channel [open $report_dir/${stage}_drc.rpt]
      set report [read $channel]
      close $channel
      set left [regexp -all -line {^\s*violation type:} $report]
      puts "$prefix: route $attempt left $left violations"
      if {!$left || $attempt >= $max_routes} {
        break
      }
      if {$previous_violations ne "" && $left >= $previous_violations} {
        incr stalls
        if {$left > $previous_violations || $stalls >= $max_stalls} {
          break
        }
      }
      set previous_violations $left
      set cause "a violation"
      foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "the route's violation report names an unknown net $name"
        }
        lappend nets $net
      }
      set windows {}
      set wire_windows {}
      set cell_reach [expr {$route_window * (1 + $stalls)}]
      set wire_reach [expr {$wire_window * (1 + $stalls)}]
      foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        lappend windows [list [expr {round(($x0 - $cell_reach) * $dbu)}] [expr {round(($y0 - $cell_reach) * $dbu)}] \
                              [expr {round(($x1 + $cell_reach) * $dbu)}] [expr {round(($y1 + $cell_reach) * $dbu)}]]
        lappend wire_windows [list [expr {round(($x0 - $wire_reach) * $dbu)}] [expr {round(($y0 - $wire_reach) * $dbu)}] \
                                   [expr {round(($x1 + $wire_reach) * $dbu)}] [expr {round(($y1 + $wire_reach) * $dbu)}]]
      }
      if {![llength $windows]} {
        error "the route's violation report gives no violation area"
      }
      set near_cells 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            incr near_cells
            foreach iterm [$inst getITerms] {
              if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
              }
            }
            break
          }
        }
      }
      puts "$prefix: $near_cells cells lie within $cell_reach um of a violation"
      # A violation between wires, or between a wire and a partition's
      # obstruction in a channel, may have no cell near it: the nets whose
      # wires pass by are taken too, so that the route can move them.
      set near_wires 0
      foreach candidate [$block getNets] {
        if {[$candidate getSigType] ne "SIGNAL" || [$candidate getWire] eq "NULL"} {
          continue
        }
        set hit 0
        foreach segment [wire_segments $candidate] {
          lassign $segment sx0 sy0 sx1 sy1
          foreach window $wire_windows {
            lassign $window x0 y0 x1 y1
            if {max($sx0, $sx1) >= $x0 && min($sx0, $sx1) <= $x1 && max($sy0, $sy1) >= $y0 && min($sy0, $sy1) <= $y1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          lappend nets $candidate
          incr near_wires
        }
      }
      puts "$prefix: $near_wires nets have wires within $wire_reach um of a violation"
    }
    # Each net taken is routed again with its global guides widened and
    # opened to every layer. In R28's first pass, routing the violations'
    # nets again on their own guides gave the same 174 violations at the
    # same places, and the route's last 60 iterations had not changed the
    # count: the guide of repeat_net_10916, for one, ran on M3 up the gcell
    # column under an M7 VSS strap, whose via stacks leave an M3 pad at
    # every VSS rail, to a partition pin below the strap, and the route
    # kept six shorts to VSS there. A trial of these guides on that
    # route's result, in a scratch folder, took the nets of 664 cells
    # (1,466 nets) and ended with no violation.
    set count 0
    foreach net [lsort -unique $nets] {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      widen_guides $net 1
      lappend rerouted_nets [$net getName]
      puts "$prefix: [$net getName] routed again on widened guides, since detailed route left $cause on it or near it"
      incr count
    }
    if {!$count} {
      if {$failed} {
        error "detailed route stopped: $message, on supply nets only"
      }
      break
    }
  }
  return [dict create routes $attempt rerouted $rerouted_nets]
}
