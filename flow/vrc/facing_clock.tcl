# ------------------------------------------------------------------
# facing_clock.tcl        Clock window of the registers facing the partitions
# ------------------------------------------------------------------

# Budgets 5.2: at every corner, each register at a partition boundary
# is clocked within 5% of the period of the top's mean arrival. The
# stages that build or change the top's clock tree hold the top's own
# registers that face a partition pin to that window with these procs,
# by the rule of scripts/target_clock.tcl: at each corner the arrival
# of a register is the midpoint of its early and late rising arrival,
# and the mean runs over all of the top's core-clock registers. The
# stages load the slow and the fast corner; the target script judges
# the typical corner too, which lies between them.

set facing_clock_name  clk
set facing_window_share 0.05

proc facing_window {} {
  return [expr {$::facing_window_share * [get_property [get_clocks $::facing_clock_name] period]}]
}

# Clock pins of the top's registers on the core clock, by instance name
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock $::facing_clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::partition} {
      continue
    }
    dict set pins [get_full_name $cell] $pin
  }
  if {![dict size $pins]} {
    error "no register on $::facing_clock_name"
  }
  return $pins
}

# The top registers whose outputs reach a partition input or whose
# inputs come from a partition output, by instance name
proc facing_register_pins {register_pins} {
  set inputs {}
  set outputs {}
  foreach cell [get_cells -filter "ref_name == $::partition" *] {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq "$name/$::facing_clock_name"} {
        continue
      }
      switch [get_property $pin direction] {
        input  { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
  }
  set found {}
  foreach cell [get_cells -of_objects [get_fanout -from $outputs -endpoints_only -flat]] {
    set name [get_full_name $cell]
    if {[dict exists $register_pins $name]} {
      dict set found $name [dict get $register_pins $name]
    }
  }
  foreach cell [get_cells -of_objects [get_fanin -to $inputs -startpoints_only -flat]] {
    set name [get_full_name $cell]
    if {[dict exists $register_pins $name]} {
      dict set found $name [dict get $register_pins $name]
    }
  }
  if {![dict size $found]} {
    error "no top register faces a partition"
  }
  return $found
}

# {corner arrival} of the rising core clock at a pin (ps), midway
# between its early and its late arrival at each loaded corner
proc facing_arrival {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner clock kind] \
            || $clock ne $::facing_clock_name} {
          continue
        }
        if {$kind ne "prop"} {
          $paths finish
          error "the clock at [get_full_name $pin] is ideal"
        }
        set time [expr {1e12 * [$path arrival]}]
        if {[dict exists $times $corner $side]} {
          set time [tcl::mathfunc::$side $time [dict get $times $corner $side]]
        }
        dict set times $corner $side $time
      }
      $paths finish
    }
  }
  set arrivals {}
  foreach corner [facing_corners] {
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      error "no rising $::facing_clock_name arrival at [get_full_name $pin] at $corner"
    }
    dict set arrivals $corner [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
  }
  return $arrivals
}

# The corners that the session loaded, by name
proc facing_corners {} {
  return [sta::scenes]
}

# {mean {corner ps} offsets {name {corner ps}}}: the top's mean arrival
# at each corner and each facing register's offset from it
proc facing_offsets {register_pins facing} {
  sta::find_timing
  set sums {}
  set arrivals {}
  dict for {name pin} $register_pins {
    set times [facing_arrival $pin]
    dict for {corner time} $times {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    if {[dict exists $facing $name]} {
      dict set arrivals $name $times
    }
  }
  set mean {}
  dict for {corner sum} $sums {
    dict set mean $corner [expr {$sum / [dict size $register_pins]}]
  }
  set offsets {}
  dict for {name times} $arrivals {
    dict for {corner time} $times {
      dict set offsets $name $corner [expr {$time - [dict get $mean $corner]}]
    }
  }
  return [list mean $mean offsets $offsets]
}

# The worst offset of a facing register at any corner (signed) and its name
proc facing_worst {offsets} {
  set worst 0.0
  set worst_name ""
  dict for {name times} $offsets {
    dict for {corner offset} $times {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}

# One line a corner: mean, earliest and latest facing offset
proc facing_summary {measured} {
  set lines {}
  set mean [dict get $measured mean]
  foreach corner [dict keys $mean] {
    set values {}
    dict for {name times} [dict get $measured offsets] {
      lappend values [dict get $times $corner]
    }
    lappend lines [format "%-6s mean %6.1f ps, facing registers %+6.1f to %+6.1f ps" $corner \
      [dict get $mean $corner] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $lines \n]
}

# ------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------

# The tree builder fills each leaf cluster to its size and lets the
# last clusters of a region reach far: in the north strip a leaf of 12
# flops spanned 185 um, and the facing registers on such leaves were
# clocked up to 55 ps after the mean. A leaf net whose flops span more
# than the given diameter is cut at its widest gaps, along its longer
# side, until each group fits; every group has a buffer of the leaf's
# cell at the middle of its flops, on the leaf's parent net.

proc leaf_sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver and flop sinks of a leaf net, or {} when the net is not a leaf
# of a buffer tree
proc leaf_of {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      return {}
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
    return {}
  }
  return [list $driver $sinks]
}

# Groups of {iterm x y} whose span on either side is at most limit (dbu)
proc leaf_groups {entries limit} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($dx, $dy) <= $limit || [llength $entries] < 2} {
    return [list $entries]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [leaf_groups [lrange $sorted $cut end] $limit]]
}

# Splits every wide leaf; returns the names of the leaf buffers added
proc split_wide_leaves {diameter prefix} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $diameter]
  set leaves {}
  foreach net [$block getNets] {
    set leaf [leaf_of $net]
    if {[llength $leaf]} {
      lappend leaves $net $leaf
    }
  }
  set added {}
  foreach {net leaf} $leaves {
    lassign $leaf driver sinks
    set entries [lmap iterm $sinks {concat [list $iterm] [leaf_sink_xy $iterm]}]
    set groups [leaf_groups $entries $limit]
    if {[llength $groups] < 2} {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    # The group nearest the leaf's own buffer keeps it.
    lassign [$buffer getLocation] bx by
    set nearest 0
    set best {}
    set centres {}
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest [llength $centres]
      }
      lappend centres [list $cx $cy]
    }
    set index -1
    foreach group $groups centre $centres {
      incr index
      lassign $centre cx cy
      set origin [list [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]]
      if {$index == $nearest} {
        $buffer setLocation {*}$origin
        continue
      }
      set name ${prefix}_[llength $added]
      set new_buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [$new_buffer findITerm A] connect $input
      [$new_buffer findITerm Y] connect $new_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      $new_buffer setLocation {*}$origin
      $new_buffer setPlacementStatus PLACED
      lappend added $name
    }
    puts [format "leaf %s: %d flops in %d groups" [$net getName] [llength $sinks] [llength $groups]]
  }
  return $added
}

# The tree of a clock net: the strip branch (clock_north, clock_south)
# that it hangs from, or else the net at the top of its buffers
proc clock_tree_of {net} {
  set seen {}
  while {1} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      return [$net getName]
    }
    if {[$source getName] in {clock_north clock_south}} {
      return [$source getName]
    }
    if {[dict exists $seen [$net getName]]} {
      error "clock net [$net getName] lies on a loop"
    }
    dict set seen [$net getName] 1
    set net [[$source findITerm A] getNet]
  }
}

# A leaf buffer that stands far from its parent's driver hangs from the
# nearest driver of other leaf buffers of the same strip tree, when that one
# is nearer by more than the given gain: the builder's far clusters
# reached across the regions of other branches, on the longest trunk
# wires of the strip. Returns the names of the buffers moved to
# another parent.
proc reparent_far_leaves {far gain} {
  set block [ord::get_db_block]
  set far  [ord::microns_to_dbu $far]
  set gain [ord::microns_to_dbu $gain]
  # Parents: nets that drive leaf buffers, by their driver's place and
  # tree
  set parents {}
  set leaf_buffers {}
  foreach net [$block getNets] {
    set leaf [leaf_of $net]
    if {![llength $leaf]} {
      continue
    }
    set buffer [[lindex $leaf 0] getInst]
    set input [[$buffer findITerm A] getNet]
    set source NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      continue
    }
    dict set parents [$input getName] [list $input [$source getLocation] [clock_tree_of $input]]
    lappend leaf_buffers $buffer $input
  }
  set moved {}
  foreach {buffer input} $leaf_buffers {
    lassign [$buffer getLocation] x y
    lassign [dict get $parents [$input getName]] - current tree
    set distance [expr {abs([lindex $current 0] - $x) + abs([lindex $current 1] - $y)}]
    if {$distance <= $far} {
      continue
    }
    set best_net NULL
    set best $distance
    dict for {name entry} $parents {
      lassign $entry net place other
      if {$other ne $tree} {
        continue
      }
      set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$d < $best} {
        set best $d
        set best_net $net
      }
    }
    if {$best_net eq "NULL" || $best > $distance - $gain} {
      continue
    }
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $best_net
    lappend moved [$buffer getName]
    puts [format "leaf buffer %s: parent %s at %.1f um, was %s at %.1f um" [$buffer getName] \
      [$best_net getName] [ord::dbu_to_microns $best] [$input getName] [ord::dbu_to_microns $distance]]
  }
  return $moved
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

# The midpoint of a partition view's earliest and latest leaf arrival
# at a corner, the partition's register arrival after its clock pin
proc facing_partition_insertion {corner} {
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

# Measures the facing registers and the partitions' register means
# against the top's mean at each loaded corner, writes the report
# STAGE_facing_clock.txt, and stops the stage when any lies further
# from the mean than the window less the margin. The margin keeps room
# for what routing and extraction add after the stage. Returns the
# worst distance.
proc check_facing_window {stage margin wires} {
  set register_pins [top_register_pins]
  set facing [facing_register_pins $register_pins]
  set measured [facing_offsets $register_pins $facing]
  set window [facing_window]
  set limit [expr {$window - $margin}]
  set lines [list "# $stage: clock arrival of the top registers facing the partitions against the top's mean (Budgets 5.2), $wires" \
    [format "# limit %.1f ps: the window of %.1f ps less a margin of %.1f ps; %d facing of %d top registers" \
      $limit $window $margin [dict size $facing] [dict size $register_pins]] \
    [format "%-6s %8s %9s %9s %10s %10s" corner mean_ps earliest latest pipe_min pipe_max]]
  set worst 0.0
  foreach corner [facing_corners] {
    set mean [dict get $measured mean $corner]
    set values {}
    dict for {name times} [dict get $measured offsets] {
      lappend values [dict get $times $corner]
    }
    set pipes {}
    set insertion [facing_partition_insertion $corner]
    foreach cell [get_cells -filter "ref_name == $::partition" *] {
      set pin [get_pins [get_full_name $cell]/$::facing_clock_name]
      lappend pipes [expr {[dict get [facing_arrival $pin] $corner] + $insertion - $mean}]
    }
    set low  [tcl::mathfunc::min {*}$values {*}$pipes]
    set high [tcl::mathfunc::max {*}$values {*}$pipes]
    set worst [expr {max($worst, abs($low), abs($high))}]
    lappend lines [format "%-6s %8.1f %+9.1f %+9.1f %+10.1f %+10.1f" $corner $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [tcl::mathfunc::min {*}$pipes] [tcl::mathfunc::max {*}$pipes]]
  }
  # The five latest and earliest facing registers at each corner
  foreach corner [facing_corners] {
    set listed {}
    dict for {name times} [dict get $measured offsets] {
      lappend listed [list $name [dict get $times $corner]]
    }
    set listed [lsort -real -index 1 $listed]
    foreach entry [concat [lrange $listed 0 4] [lrange $listed end-4 end]] {
      lappend lines [format "%-6s %+7.1f %s" $corner [lindex $entry 1] [lindex $entry 0]]
    }
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  lappend lines [format "worst %.1f ps against %.1f ps: %s" $worst $limit $verdict]
  set channel [open $::report_dir/${stage}_facing_clock.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if {$verdict ne "PASS"} {
    error [format "%s: a register at a partition boundary is clocked %.1f ps from the top's mean, over %.1f ps" $stage $worst $limit]
  }
  return $worst
}
