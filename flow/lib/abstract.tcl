# ------------------------------------------------------------------
# abstract.tcl            Block LEF and Liberty views
# ------------------------------------------------------------------

# Run from the project's root with BLOCK, SOURCE_DB (the level's
# database) and VIEW (lef, slow, fast or typical) set.
source flow/lib/session.tcl

foreach name {SOURCE_DB VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract.tcl needs $name in the environment"
  }
}
set source_db $::env(SOURCE_DB)
set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# Each view is written alone, so one thread serves.
set_thread_count 1

read_db $source_db
set block [ord::get_db_block]

# The stage number in the file name tells what the database holds.
if {![regexp {^(\d)_} [file tail $source_db] -> stage]} {
  error "$source_db is not a stage database"
}

# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

if {$view eq "lef"} {
  # Every layer that the level routes signals on is blocked over the
  # whole outline, whatever the database holds yet. The obstructions
  # live in this session only.
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set top_signal_layer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set blocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_layer} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
      lappend blocked [$layer getName]
    }
  }

  # A partition's supplies are pins on its M6 straps. The top is fed by
  # bumps and has no supply ports, so its M9 straps become the supply
  # pins of the view, in this session only.
  if {[info exists partition]} {
    set supply_pin_layer M9
    foreach supply {VDD VSS} {
      set net [$block findNet $supply]
      set port [odb::dbBTerm_create $net $supply]
      $port setIoType INOUT
      $port setSigType [$net getSigType]
      set pin [odb::dbBPin_create $port]
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      $pin setPlacementStatus FIRM
    }
  } else {
    set supply_pin_layer $supply_layer
  }

  set lef_file $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Every port is a pin, and the supplies stand on their own layer alone.
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  foreach port [$block getBTerms] {
    if {[string first "PIN [$port getName]\n" $lef] < 0} {
      error "$lef_file lacks pin [$port getName]"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\n(.*?)END $supply" $lef -> body]} {
      error "$lef_file lacks supply pin $supply"
    }
    if {[lsort -unique [regexp -all -inline {LAYER \w+} $body]] ne "{LAYER $supply_pin_layer}"} {
      error "supply pin $supply is not on $supply_pin_layer alone"
    }
  }
  regexp {OBS(.*?)END} $lef -> obstructions
  foreach layer $blocked {
    if {![string match "*LAYER $layer ;*" $obstructions]} {
      error "$lef_file does not block $layer"
    }
  }
  puts "wrote $lef_file from $source_db"
  exit
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

if {![dict exists $corner_pvt $view]} {
  error "unknown view $view"
}
set pvt [dict get $corner_pvt $view]

# One corner a session: with several loaded, every view takes the
# slow corner's clock to output.
foreach suffix $vt_suffixes {
  foreach file [liberty_files $pvt $suffix] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty [macro_liberty $master]
}
if {[info exists partition]} {
  read_liberty $partition_views/${partition}_$view.lib
}

# write_timing_model adds the clock port's driving cell to every arc,
# so the views are timed from a copy of the SDC without it.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set driver_lines [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints \
  {# set_driving_cell left out for the timing views} constraints]
set views_sdc $views_dir/${design}_$view.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $constraints
close $channel
puts "left out $driver_lines set_driving_cell commands of $sdc_file"

if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_constraints $views_sdc

# Arcs of a placed partition carry its estimated wires, and once its
# tree is built the clock arrivals are propagated.
# A finished partition is timed on its extracted wires, an earlier
# stage on placement estimates.
if {$stage >= 6} {
  read_spef [file rootname $source_db].spef
} elseif {$stage >= 3} {
  set_platform_rc
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

set lib_file $views_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file

# An output that a tie cell drives, through buffers at most, has no
# arc, and the top would see an unconstrained endpoint behind it
# (scan_out before scan insertion). Its pin gets the constant as its
# function instead.
proc tied_value {net} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      return 1
    }
    if {[string match TIELO* $master]} {
      return 0
    }
    if {[string match BUF* $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [tied_value [$input getNet]]
        }
      }
    }
  }
  return {}
}

set channel [open $lib_file]
set liberty [read $channel]
close $channel
set constant_outputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set value [tied_value [$port getNet]]
  if {$value eq ""} {
    continue
  }
  set pattern "pin(\"[$port getName]\") \{\n      direction : output;\n"
  set at [string first $pattern $liberty]
  if {$at < 0} {
    error "$lib_file has no pin [$port getName]"
  }
  set at [expr {$at + [string length $pattern]}]
  set liberty [string replace $liberty $at $at "      function : \"$value\";\n[string index $liberty $at]"]
  incr constant_outputs
}

# Before its tree is built, the partition's arcs take an ideal clock,
# but write_timing_model still traces the unbuffered clock net into the
# clock tree paths (about 3 ns at SS). The top subtracts that latency
# from every arc, so the view claims none until the tree exists.
if {$stage < 4} {
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
  if {[regsub -all $tree_path $liberty {\10.00000\20.00000} liberty] != 2} {
    error "$lib_file has not the two clock tree paths of one clock pin"
  }
}

set channel [open $lib_file w]
puts -nonewline $channel $liberty
close $channel

# Summary of the clock-to-output arcs
set clock_to_output {}
foreach {- value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $liberty] {
  lappend clock_to_output $value
}
if {![llength $clock_to_output]} {
  error "$lib_file has no clock-to-output arc"
}
set channel [open $views_dir/${design}_$view.summary.txt w]
puts $channel [format "%-22s %s" source_db $source_db]
puts $channel [format "%-22s %s" corner "$view ($pvt)"]
puts $channel [format "%-22s %.1f" min_clock_to_out_ps [tcl::mathfunc::min {*}$clock_to_output]]
puts $channel [format "%-22s %.1f" max_clock_to_out_ps [tcl::mathfunc::max {*}$clock_to_output]]
puts $channel [format "%-22s %d" constant_outputs $constant_outputs]
close $channel
puts [exec cat $views_dir/${design}_$view.summary.txt]
