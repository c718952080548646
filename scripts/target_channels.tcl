# ------------------------------------------------------------------
# target_channels.tcl     Channel widths between the top's partitions
# ------------------------------------------------------------------

# Run from the project's root as make targets-vrc does, with DATABASE
# naming the top's floorplan or any later stage.

source scripts/target_report.tcl
source flow/lib/asap7.tcl
source flow/$block_name/setup.tcl
set_thread_count 1

# Specification limit for every channel and side margin
set channel_limit 12.0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# One table row for a kind of gap. A gap of zero or less is no channel.
proc channel_row {name gaps} {
  if {![llength $gaps]} {
    error "no $name found"
  }
  set widths {}
  foreach gap $gaps {
    lappend widths [lindex $gap 0]
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  set where [lindex [lsort -real -decreasing -index 0 $gaps] 0 1]
  target $name "<= $::channel_limit um" \
    [format "%.3f um at %s (%d, narrowest %.3f)" $widest $where [llength $gaps] $narrowest] \
    [expr {$widest <= $::channel_limit && $narrowest > 0}]
}

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# The plan's floorplan: two rows of four
set row_count 2
set row_length 4
measure partitions "$row_count rows of $row_length" {
  if {![info exists partition]} {
    error "$block_name holds no partitions"
  }
  read_db [input_file DATABASE]
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set box [$inst getBBox]
      lappend outlines [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[llength $outlines] < 2} {
    error "found [llength $outlines] instances of $partition"
  }

  # Partitions whose heights overlap stand in one row.
  set rows {}
  foreach outline [lsort -real -index 2 $outlines] {
    set last [expr {[llength $rows] - 1}]
    if {$last >= 0 && [lindex $outline 2] < [lindex $rows $last end 4]} {
      lset rows $last [concat [lindex $rows $last] [list $outline]]
    } else {
      lappend rows [list $outline]
    }
  }
  set lengths {}
  foreach row $rows {
    lappend lengths [llength $row]
  }
  target partitions "$row_count rows of $row_length" "[llength $outlines] in rows of [join $lengths {, }]" \
    [expr {$lengths eq [lrepeat $row_count $row_length]}]
}

if {![info exists rows]} {
  write_targets
}

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

# Between neighbours in a row, and from the end of each row to the die
measure channels_in_rows "<= $channel_limit um" {
  set gaps {}
  set margins {}
  foreach row $rows {
    set row [lsort -real -index 1 $row]
    set first [lindex $row 0]
    set last  [lindex $row end]
    lappend margins [list [expr {[lindex $first 1] - [um [$die xMin]]}] "west of [lindex $first 0]"]
    lappend margins [list [expr {[um [$die xMax]] - [lindex $last 3]}] "east of [lindex $last 0]"]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend gaps [list [expr {[lindex $east 1] - [lindex $west 3]}] "[lindex $west 0]-[lindex $east 0]"]
    }
  }
  if {[llength $gaps]} {
    channel_row channels_in_rows $gaps
  }
  channel_row side_margins $margins
}

# Between partitions that face each other in neighbouring rows
measure channels_between_rows "<= $channel_limit um" {
  if {[llength $rows] < 2} {
    error "one row only"
  }
  set gaps {}
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    foreach below $lower {
      foreach above $upper {
        if {[lindex $above 1] < [lindex $below 3] && [lindex $below 1] < [lindex $above 3]} {
          lappend gaps [list [expr {[lindex $above 2] - [lindex $below 4]}] "[lindex $below 0]-[lindex $above 0]"]
        }
      }
    }
  }
  channel_row channels_between_rows $gaps
}

write_targets
