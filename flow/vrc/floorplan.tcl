# ------------------------------------------------------------------
# floorplan.tcl           Top floorplan, partitions, pins and grid
# ------------------------------------------------------------------

# The eight partitions stand in two rows of four. Slots enter from the
# north strip, which holds the voxel input, sequencer, depth converter
# and register ring node. Pixels leave through the south strip. The
# channels between the columns and the side margins hold no cells, and
# the channel between the rows holds repeaters only.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
set_thread_count $threads

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Multiple of a grid step, rounded down or up (um)
proc grid_floor {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc grid_ceil {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_physical_views
read_partition_lef
read_timing_views
read_partition_liberty
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
check_constraints

set block [ord::get_db_block]

# Partitions by number, from their instance names
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    if {![regexp {^u_pipe(\d+)$} [$inst getName] -> index]} {
      error "unexpected partition instance [$inst getName]"
    }
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "found [dict size $partitions] partitions, not 8"
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set master [[ord::get_db] findMaster $partition]
set partition_width  [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# A partition origin on a multiple of 0.432 um in x (sites of 0.054,
# M5 tracks of 0.048) and 2.16 um in y (rows of 0.27, M4 tracks of
# 0.048) keeps its pins on the top's tracks in R0 and in MY.
set grid_x 0.432
set grid_y 2.16
set core_margin 2.16

# Channels and side margins take the widest value within 12 um that
# keeps every partition on that grid.
set channel_limit 12.0
set side_margin [grid_floor $channel_limit $grid_x]
set column_pitch [grid_floor [expr {$partition_width + $channel_limit}] $grid_x]
set channel [expr {$column_pitch - $partition_width}]
set row_pitch [grid_floor [expr {$partition_height + $channel_limit}] $grid_y]
set row_channel [expr {$row_pitch - $partition_height}]

# Strips. Their cells sit at a low utilisation, because the north strip
# also carries the slot, initialisation and configuration buses of all
# eight partitions along its length (about 430 wires cross its middle),
# and the south strip the eight pixel streams.
set strip_utilisation 0.35
set north_strip_floor 21.6
set south_strip_floor 10.8

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
}

set die_width [expr {2 * $side_margin + 4 * $partition_width + 3 * $channel}]
set core_width [expr {$die_width - 2 * $core_margin}]
set north_strip [grid_ceil [expr {max($north_strip_floor, $cell_area / $strip_utilisation / $core_width)}] $row_height]
set south_strip [grid_ceil $south_strip_floor $grid_y]

set bottom_row_y [expr {$core_margin + $south_strip}]
set top_row_y [expr {$bottom_row_y + $row_pitch}]
set rows_top [expr {$top_row_y + $partition_height}]
set die_height [expr {$rows_top + $north_strip + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_platform_tracks

# Rows in the strips and in the channel between the partition rows.
# The bottom row's inputs and clock pin face that channel, and with no
# rows there their drivers were legalised into a strip up to 110 um
# away. A blockage keeps placement and its first legalisation out of
# the channel, and the clock stage lifts it, so that the channel holds
# only the buffers that the clock tree and repair put beside the pins.
# A soft blockage still let 148 flops into it.
set bottom_row_top [expr {$bottom_row_y + $partition_height}]
foreach row [$block getRows] {
  set y [um [[$row getBBox] yMin]]
  set y_top [expr {$y + $row_height}]
  foreach {south north} [list $bottom_row_y $bottom_row_top $top_row_y $rows_top] {
    if {$y < $north - 1e-6 && $y_top > $south + 1e-6} {
      odb::dbRow_destroy $row
      break
    }
  }
}

set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [dbu $bottom_row_top] [$core xMax] [dbu $top_row_y]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# The whole-site move (at most four sites either way) that brings an
# instance's pins on vertical layers onto their tracks. An MY copy
# needs one whenever the outline is not a whole number of M5 pitches.
proc track_shift {inst} {
  set block [ord::get_db_block]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach pin [$inst getITerms] {
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND} && [$layer getDirection] eq "VERTICAL"} {
      break
    }
  }
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin - step
  set box [$pin getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2 - $origin}]
  foreach sites {0 1 -1 2 -2 3 -3 4 -4} {
    if {($centre + $sites * $site) % $step == 0} {
      return [um [expr {$sites * $site}]]
    }
  }
  error "no whole-site move puts [$inst getName] on the [$layer getName] tracks"
}

# Top row west to east in R0, bottom row east to west in MY, so that
# every ring output faces its partner's input. Each row is placed, then
# moved onto the tracks as a whole.
proc place_row {names y orient shift} {
  foreach name $names column {0 1 2 3} {
    set x [expr {$::side_margin + $column * $::column_pitch + $shift}]
    [[ord::get_db_block] findInst $name] setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}

set placements {}
foreach {indices y orient} [list {0 1 2 3} $top_row_y R0 {7 6 5 4} $bottom_row_y MY] {
  set names {}
  foreach index $indices {
    lappend names [[dict get $partitions $index] getName]
  }
  place_row $names $y $orient 0.0
  place_row $names $y $orient [track_shift [$block findInst [lindex $names 0]]]
}
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  lappend placements [format "%-8s %8.3f %8.3f  %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# Every partition pin must land on a routing track of its layer.
foreach index [dict keys $partitions] {
  set inst [dict get $partitions $index]
  foreach pin [$inst getITerms] {
    set terminal [$pin getMTerm]
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$terminal getMPins] 0] getGeometry] 0] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    set box   [$pin getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin - step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin - step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $origin) % $step} {
      error "[$inst getName]/[$terminal getName] is off the [$layer getName] tracks"
    }
  }

  # The top's clock tree reaches each partition at the middle of its
  # north edge, which faces the north strip or the channel between rows.
  set outline [$inst getBBox]
  set clock [[$inst findITerm clk] getBBox]
  set offset [expr {abs([$clock xMin] + [$clock xMax] - [$outline xMin] - [$outline xMax]) / 2}]
  if {[$clock yMax] != [$outline yMax] || $offset > [dbu 0.5]} {
    error "the clock pin of [$inst getName] is not at the middle of its north edge"
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Port names matching each pattern in turn, bits in ascending order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend matched [$port getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places pins in order along a die edge, one every step um from start,
# on the nearest track: west to east on M5 on the north and south
# edges, north to south on M4 on the west edge.
proc place_pins {edge names start step} {
  set block [ord::get_db_block]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set size  [expr {$edge in {north south} ? {0.024 0.2} : {0.2 0.024}}]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin - track
  } else {
    lassign [$grid getGridPatternY 0] origin - track
  }
  set die [$block getDieArea]

  set position $start
  foreach name $names {
    set along [um [expr {$origin + round(([dbu $position] - $origin) / double($track)) * $track}]]
    switch $edge {
      north { set location [list $along [um [$die yMax]]] }
      south { set location [list $along [um [$die yMin]]] }
      west  { set location [list [um [$die xMin]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$edge eq "west" ? $position - $step : $position + $step}]
  }
}

set pin_step 0.288
set centre_x [expr {$die_width / 2}]

# North edge: the clock at the centre. The voxel bus spreads either
# side of it, lanes 0 to 3 west and 4 to 7 east, and scan lies beyond.
set voxel_west [ports_matching {vox_in_valid vox_in_ready}]
set voxel_east {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit < 64} {
    lappend voxel_west "vox_in_data\[$bit\]"
  } else {
    lappend voxel_east "vox_in_data\[$bit\]"
  }
}
set scan_west [ports_matching {scan_en test_mode scan_in*}]
set scan_east [ports_matching scan_out*]

set voxel_pins_west [expr {$centre_x - $pin_step * [llength $voxel_west]}]
set voxel_pins_east [expr {$centre_x + $pin_step * (1 + [llength $voxel_east])}]
place_pins north $voxel_west $voxel_pins_west $pin_step
place_pins north {clk rst_n} $centre_x $pin_step
place_pins north $voxel_east [expr {$centre_x + 2 * $pin_step}] $pin_step
place_pins north $scan_west [expr {$voxel_pins_west - $pin_step * (1 + [llength $scan_west])}] $pin_step
place_pins north $scan_east [expr {$voxel_pins_east + 2 * $pin_step}] $pin_step

# West edge: the register ring, then the depth stream, from the top of
# the north strip down
set west_pins [ports_matching {reg_clk reg_rst_n reg_in* reg_out* depth_in_valid depth_in_ready depth_in_data*}]
place_pins west $west_pins [expr {$die_height - $core_margin - $pin_step}] $pin_step

# South edge: the pixel stream, centred
set pixel_pins [ports_matching {pix_out_valid pix_out_ready pix_out_data*}]
place_pins south $pixel_pins [expr {$centre_x - $pin_step * ([llength $pixel_pins] - 1) / 2}] $pin_step

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Swapped before the voxel input registers are placed, so that they are
# placed at their scan width. Grown in place, one of them met a tap.
replace_scan_flops

# ------------------------------------------------------------------
# Voxel input registers
# ------------------------------------------------------------------

# Database instances of some STA cells. The top cell, which owns the
# ports in a fan-in, has none.
proc db_instances {cells} {
  set instances {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend instances $inst
    }
  }
  return [lsort -unique $instances]
}

# The voxel bus leaves only 318 ps after its 65% input delay, so the
# register behind each voxel pin, and the one that drives vox_in_ready,
# is placed under its pin and fixed. Neighbours go to successive rows
# of the top six, which leaves each row room for the wider scan flops.
set voxel_rows 6
set voxel_registers {}
foreach port [ports_matching {vox_in_valid vox_in_ready vox_in_data*}] {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set pins [get_fanout -flat -endpoints_only -from [get_ports $port]]
  } else {
    set pins [get_fanin -flat -startpoints_only -to [get_ports $port]]
  }
  foreach inst [db_instances [get_cells -of_objects $pins]] {
    lappend voxel_registers [list $pin_x $inst]
  }
}
if {[llength $voxel_registers] < 130} {
  error "found [llength $voxel_registers] voxel input registers, expected at least 130"
}

# The top rows, and the cells that the taps already take in them
set top_rows [lrange [lsort -decreasing -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]] 0 [expr {$voxel_rows - 1}]]
set taken {}
foreach row $top_rows {
  set intervals {}
  set row_y [[$row getBBox] yMin]
  foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] == $row_y} {
      lappend intervals [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  lappend taken $intervals
}

set site [[lindex $top_rows 0] getSite]
set site_step [$site getWidth]
set slot 0
set voxel_reach 0.0
foreach pair [lsort -integer -index 0 $voxel_registers] {
  lassign $pair pin_x inst
  set index [expr {$slot % $voxel_rows}]
  set row [lindex $top_rows $index]
  set origin_x [lindex [$row getOrigin] 0]
  set width [[$inst getMaster] getWidth]
  set x [expr {$origin_x + ($pin_x - $width / 2 - $origin_x) / $site_step * $site_step}]
  set intervals [lindex $taken $index]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval west east
    if {$x < $east && $west < $x + $width} {
      set x [expr {$origin_x + ($east - $origin_x + $site_step - 1) / $site_step * $site_step}]
    }
  }
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset taken $index [lappend intervals [list $x [expr {$x + $width}]]]
  set voxel_reach [expr {max($voxel_reach, [um [expr {abs($x + $width / 2 - $pin_x) + [[$block getDieArea] yMax] - $y}]])}]
  incr slot
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

source flow/vrc/pdn.tcl

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set channel_file [open $report_dir/2_floorplan_summary.txt w]
puts $channel_file [format "%-18s %.3f x %.3f" die_um $die_width $die_height]
puts $channel_file [format "%-18s %.3f x %.3f" partition_um $partition_width $partition_height]
puts $channel_file [format "%-18s %.3f" side_margin_um $side_margin]
puts $channel_file [format "%-18s %.3f" channel_um $channel]
puts $channel_file [format "%-18s %.3f" row_channel_um $row_channel]
puts $channel_file [format "%-18s %.3f" north_strip_um $north_strip]
puts $channel_file [format "%-18s %.3f" south_strip_um $south_strip]
puts $channel_file [format "%-18s %.1f" cell_area_um2 $cell_area]
puts $channel_file [format "%-18s %.1f" strip_util_pct \
  [expr {100 * $cell_area / ($core_width * ($north_strip + $south_strip))}]]
puts $channel_file [format "%-18s %d" voxel_registers [llength $voxel_registers]]
puts $channel_file [format "%-18s %.1f" voxel_reach_um $voxel_reach]
puts $channel_file "partitions"
foreach line $placements {
  puts $channel_file "  $line"
}
close $channel_file
puts [exec cat $report_dir/2_floorplan_summary.txt]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The top has no supply pins, because the bumps feed its grid.
set_grid_layer_rc
check_macros
check_supplies -dont_require_terminals
save_stage 2_floorplan
