# ------------------------------------------------------------------
# pdn.tcl                 Top power grid and bump feed points
# ------------------------------------------------------------------

# Sourced by floorplan.tcl once the partitions and taps are placed.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

# Rails on M1 and M2 in the rows, M7 straps over the strips and
# channels, an M7 grid over each partition, and a mesh of M8 and M9 that
# the bumps feed. VDD and VSS straps alternate on M7 over the strips, on
# M8 and on M9.
set strap_pitch 10.8
set rail_pitch  [expr {$strap_pitch / 2}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each rail has an M7 strap every 5.4 um, so that the short rows at the
# channel mouths (7.8 um wide) reach both rails.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$rail_pitch / 2 - 0.544}] \
  -pitch $rail_pitch -offset 2.7

# M8 carries the partitions' current sideways to the M9 straps under
# the bumps, so it runs at twice the density of M9. The 1.1 um gaps
# keep the 1 um that the deck asks between long M8 edges.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$rail_pitch / 2 - 1.6}] \
  -pitch $rail_pitch -offset 2.7 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] \
  -pitch $strap_pitch -offset 2.7

# pdngen spaces V6 cuts 34 nm apart, and the deck wants 45, so every
# stack up to M7 gets a cut pitch of 0.078 um. V7 keeps the default,
# whose 46 nm spacing already passes. The default V8 arrays break the
# deck's rules too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Middle of the partition's M6 supply pins (um)
set partition_master [[ord::get_db] findMaster $partition]
set pin_middles {}
foreach terminal [$partition_master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$terminal getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend pin_middles [expr {[um [$shape xMin]] / 2.0 + [um [$shape xMax]] / 2.0}]
      }
    }
  }
}
if {![llength $pin_middles]} {
  error "$partition has no supply pins on M6"
}
set pin_middle [lindex $pin_middles 0]
set partition_middle [expr {[um [$partition_master getWidth]] / 2}]
foreach middle $pin_middles {
  if {abs($middle - $pin_middle) > 0.001 || abs($middle - $partition_middle) > 0.001} {
    error "the M6 supply pins of $partition are not centred on it, so its MY copies need a grid of their own"
  }
}

# Partition grid. The static IR analysis draws a hardened block's
# current at the middle of each of its supply pins, so one VDD and VSS
# pair of M7 straps straddles that middle, and the other pairs repeat at
# the strap pitch. The straps of a pair stand 0.072 um apart, the M7
# spacing for wide wires.
set pair_width   0.544
set pair_spacing 0.072
set pair_offset [expr {$pin_middle - ($pair_width + $pair_spacing) / 2}]
set pair_offset [expr {$pair_offset - floor($pair_offset / $strap_pitch) * $strap_pitch}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $pair_width -spacing $pair_spacing \
  -pitch $strap_pitch -offset $pair_offset -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------

# Bumps of each rail stand on a grid at most 50 um apart, VSS offset
# from VDD by half a pitch both ways. The thin M9 spreads a bump's
# current poorly, so each bump feeds every M9 strap of its rail under
# its footprint, at points 2 um apart along the strap.
set bump_spacing   50.0
set bump_footprint 16.0
set feed_step      2.0

set die [$block getDieArea]
set die_x [um [$die dx]]
set die_y [um [$die dy]]
set bump_columns [expr {int(ceil($die_x / $bump_spacing))}]
set bump_rows    [expr {int(ceil($die_y / $bump_spacing))}]
set bump_pitch_x [expr {$die_x / $bump_columns}]
set bump_pitch_y [expr {$die_y / $bump_rows}]

# M9 straps of each net, as boxes (um)
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [um [$shape xMin]] [um [$shape xMax]] [um [$shape yMin]] [um [$shape yMax]]]
    }
  }
}

set bumps {}
set sources {VDD {} VSS {}}
foreach {net_name phase} {VDD 0.25 VSS 0.75} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set x [expr {($column + $phase) * $bump_pitch_x}]
      set y [expr {($row + $phase) * $bump_pitch_y}]
      set west  [expr {$x - $bump_footprint / 2}]
      set east  [expr {$x + $bump_footprint / 2}]
      set south [expr {$y - $bump_footprint / 2}]
      set north [expr {$y + $bump_footprint / 2}]
      set fed 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_west strap_east strap_south strap_north
        set strap_x [expr {($strap_west + $strap_east) / 2}]
        if {$strap_x < $west || $strap_x > $east} {
          continue
        }
        for {set feed_y [expr {$south + $feed_step / 2}]} {$feed_y < $north} {set feed_y [expr {$feed_y + $feed_step}]} {
          if {$feed_y > $strap_south && $feed_y < $strap_north} {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
            incr fed
          }
        }
      }
      if {!$fed} {
        error "the $net_name bump at [format {%.1f %.1f} $x $y] lies over no $net_name strap"
      }
      lappend bumps [format "%-4s %8.3f %8.3f %3d" $net_name $x $y $fed]
    }
  }
}

# The sign-off configuration includes this table as power.sources. It
# is written into the repository, so a floorplan that moves a feed point
# shows as a change to commit.
set toml [open signoff/vrc.power.toml w]
puts $toml "# ------------------------------------------------------------------"
puts $toml "# vrc.power.toml          Bump feed points of the top grid"
puts $toml "# ------------------------------------------------------------------"
puts $toml ""
puts $toml "# Generated by flow/vrc/pdn.tcl with the top's floorplan; do not edit."
puts $toml [format "# Bumps of each rail stand %.2f um apart in x and %.2f um in y, each" $bump_pitch_x $bump_pitch_y]
puts $toml [format "# %.0f um wide, and feed the M9 straps of their rail under them." $bump_footprint]
puts $toml ""
puts $toml "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $toml "$net_name = \["
  puts $toml "  [join [dict get $sources $net_name] ",\n  "],"
  puts $toml "\]"
}
close $toml

set bump_file [open $report_dir/2_floorplan_bumps.txt w]
puts $bump_file [format "%-4s %8s %8s %3s" net x_um y_um feeds]
puts $bump_file [join $bumps "\n"]
close $bump_file
puts "[llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
