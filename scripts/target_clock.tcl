# ------------------------------------------------------------------
# target_clock.tcl        Clock arrival at the port registers
# ------------------------------------------------------------------

# Run from the project's root as make targets-BLOCK does, on the
# partition first, whose ARRIVALS file is the top's PARTITION_ARRIVALS.
# VIEWS names the partition's abstract folder. Without SPEF the wires
# are estimated from placement.

source scripts/target_report.tcl
source flow/lib/asap7.tcl
source flow/$block_name/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 1

# The registers of both levels share one mean arrival of the core clock
# (Budgets 5.2). Every register at a partition boundary must lie within
# 5% of the period of it at every corner, the window that sign-off
# holds the port registers of each level to on its own.
set clock_name   clk
set window_share 0.05
set corners      [dict keys $corner_pvt]
set top_level    [info exists partition]

# Registers on the boundary of the partition, or of the partitions at
# the top, and their clock pins, by instance name
proc boundary_registers {register_pins from_pins to_pins} {
  set found {}
  if {[llength $from_pins]} {
    foreach cell [get_cells -of_objects [get_fanout -from $from_pins -endpoints_only -flat]] {
      set name [get_full_name $cell]
      if {[dict exists $register_pins $name]} {
        dict set found $name [dict get $register_pins $name]
      }
    }
  }
  if {[llength $to_pins]} {
    foreach cell [get_cells -of_objects [get_fanin -to $to_pins -startpoints_only -flat]] {
      set name [get_full_name $cell]
      if {[dict exists $register_pins $name]} {
        dict set found $name [dict get $register_pins $name]
      }
    }
  }
  return $found
}

# Arrival of the rising clock at a pin by corner (ps), midway between
# the early and the late arrival, as the port budgets count it
proc clock_arrival {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner clock kind] || $clock ne $::clock_name} {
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
  foreach corner $::corners {
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      error "no rising $::clock_name arrival at [get_full_name $pin] at $corner"
    }
    dict set arrivals $corner [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
  }
  return $arrivals
}

# {corner {mean earliest latest}} over the clock pins of some registers
proc arrival_spread {pins} {
  sta::find_timing
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin] {
      dict lappend times $corner $time
    }
  }
  set spread {}
  dict for {corner values} $times {
    dict set spread $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $spread
}

# ------------------------------------------------------------------
# Design and clock tree
# ------------------------------------------------------------------

measure clock_tree "built" {
  read_db [input_file DATABASE]
  set block [ord::get_db_block]

  define_corners {*}$corners
  foreach corner $corners {
    foreach suffix $vt_suffixes {
      foreach file [liberty_files [dict get $corner_pvt $corner] $suffix] {
        read_liberty -corner $corner $file
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_liberty $master]
    }
  }
  set views [expr {$top_level ? $partition_views : "build/$block_name/views"}]
  if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
    set views $::env(VIEWS)
  }
  if {$top_level} {
    foreach corner $corners {
      read_liberty -corner $corner [readable $views/${partition}_$corner.lib]
    }
  }

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [input_file SPEF]
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set wires "extracted"
  } else {
    set_platform_rc
    estimate_parasitics -placement
    set wires "placement estimate"
  }

  # The abstract is written with no driver on the clock port, and at the
  # top the tree drives the partition's clock pin, so a partition's
  # constraints are read without the clock port's driving cell.
  set sdc [input_file SDC constraints/$design.func.sdc]
  set ::clock_tree_built 1
  if {$top_level} {
    read_sdc $sdc
  } else {
    rename ::set_driving_cell ::set_driving_cell_sdc
    proc ::set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
      }
      set ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend ports $port
        }
      }
      if {[llength $ports]} {
        ::set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
      }
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::set_driving_cell {}
    rename ::set_driving_cell_sdc ::set_driving_cell
    if {$failed} {
      error $message
    }
  }
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks $clock_name] period]
  set window [expr {$window_share * $period}]

  # Partitions and registers on the core clock, by instance name
  set partition_cells {}
  if {$top_level} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_cells [$inst getName]
      }
    }
    if {![llength $partition_cells]} {
      error "no instance of $partition"
    }
  }
  set register_pins {}
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $partition_cells} {
      dict set register_pins $name $pin
    }
  }
  if {![dict size $register_pins]} {
    error "no register on $clock_name"
  }
  if {[llength [all_registers -fall_clock $clock_name -cells]]} {
    error "registers on the falling edge of $clock_name, which this script does not time"
  }

  # A tree is built when the clock port drives no more than one of the
  # registers and partitions itself.
  set sink_insts {}
  foreach pin [dict values $register_pins] {
    dict set sink_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  foreach name $partition_cells {
    dict set sink_insts [$block findInst $name] 1
  }
  set source [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set direct 0
  foreach pin [[[$block findBTerm $source] getNet] getITerms] {
    if {[$pin getIoType] eq "INPUT" && [dict exists $sink_insts [$pin getInst]]} {
      incr direct
    }
  }
  set sinks [expr {[dict size $register_pins] + [llength $partition_cells]}]
  set tree_built [expr {$direct <= 1}]
  if {$tree_built} {
    target clock_tree "built" "$source reaches $sinks clock pins through buffers ($wires wires)" 1
  } else {
    target clock_tree "built" "no clock tree: $source drives $direct of $sinks clock pins itself" 0
  }
}

if {![info exists tree_built] || !$tree_built} {
  write_targets
}

# ------------------------------------------------------------------
# Partition: port registers against the abstract
# ------------------------------------------------------------------

# The top's tree reaches the clock pin early by the midpoint of the
# abstract's shortest and longest clock tree paths.
if {!$top_level} {
  measure port_registers "every port" {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
      if {[get_property $port direction] eq "input" && [get_full_name $port] ne $source} {
        lappend inputs $port
      } elseif {[get_property $port direction] eq "output"} {
        lappend outputs $port
      }
    }
    set port_registers [boundary_registers $register_pins $inputs $outputs]
    if {![dict size $port_registers]} {
      error "no register at a port"
    }
    target port_registers "every port" "[dict size $port_registers] of [dict size $register_pins] registers" 1
  }

  if {![info exists port_registers]} {
    write_targets
  }

  measure arrivals "every corner" {
    set all_spread  [arrival_spread [dict values $register_pins]]
    set port_spread [arrival_spread [dict values $port_registers]]
    set lines {}
    set spread {}
    foreach corner $corners {
      lassign [dict get $all_spread $corner] mean
      lassign [dict get $port_spread $corner] - earliest latest
      dict set spread $corner [list $mean $earliest $latest]
      lappend lines [format "%-8s %8.1f %8.1f %8.1f" $corner $mean $earliest $latest]
    }
    if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""} {
      file mkdir [file dirname $::env(ARRIVALS)]
      set channel [open $::env(ARRIVALS) w]
      puts $channel "# $block_name clock arrival from its clock pin (ps): corner, mean of all registers, earliest and latest port register"
      puts $channel [join $lines \n]
      close $channel
    }
  }
  if {![info exists spread]} {
    write_targets
  }

  foreach corner $corners {
    measure port_clock_$corner "+/- [format %.1f $window] ps" {
      set file [readable $views/${design}_$corner.lib]
      set channel [open $file]
      set liberty [read $channel]
      close $channel
      set paths {}
      foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $liberty -> value]} {
          error "$file gives no ${kind}_clock_tree_path"
        }
        lappend paths $value
      }
      set abstract [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
      lassign [dict get $spread $corner] mean earliest latest
      set off [expr {max(abs($earliest - $abstract), abs($latest - $abstract))}]
      target port_clock_$corner "+/- [format %.1f $window] ps" \
        [format "%.1f to %.1f ps against %.1f in the abstract (mean of all %.1f): %.1f ps off" \
          $earliest $latest $abstract $mean $off] \
        [expr {$off <= $window}]
    }
  }
  write_targets
}

# ------------------------------------------------------------------
# Top: registers facing the partitions against the top's mean
# ------------------------------------------------------------------

# A partition's registers arrive at the top's arrival at its clock pin
# plus its own insertion delay, which the partition's run of this
# script measured on its own database.
measure partition_arrivals "every corner" {
  set file [input_file PARTITION_ARRIVALS]
  set channel [open $file]
  set parsed {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> corner mean earliest latest]} {
      close $channel
      error "$file: unparsed line '$line'"
    }
    dict set parsed $corner [list $mean $earliest $latest]
  }
  close $channel
  foreach corner $corners {
    if {![dict exists $parsed $corner]} {
      error "$file gives no $corner arrival"
    }
  }
  set inside $parsed
  target partition_arrivals "every corner" "from $file" 1
}

measure facing_registers "every partition pin" {
  set inputs {}
  set outputs {}
  foreach name $partition_cells {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_full_name $pin] eq "$name/$clock_name"} {
        continue
      }
      switch [get_property $pin direction] {
        input  { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
  }
  set facing [boundary_registers $register_pins $outputs $inputs]
  if {![dict size $facing]} {
    error "no top register faces a partition"
  }
  target facing_registers "every partition pin" "[dict size $facing] of [dict size $register_pins] top registers" 1
}

measure arrivals "every corner" {
  set top_spread    [arrival_spread [dict values $register_pins]]
  set facing_spread [arrival_spread [dict values $facing]]
  set pin_arrivals {}
  sta::find_timing
  foreach name $partition_cells {
    dict set pin_arrivals $name [clock_arrival [get_pins $name/$clock_name]]
  }
}

if {![info exists inside] || ![info exists pin_arrivals]} {
  write_targets
}

foreach corner $corners {
  measure port_clock_$corner "+/- [format %.1f $window] ps" {
    lassign [dict get $top_spread $corner] top_mean
    lassign [dict get $facing_spread $corner] - top_earliest top_latest
    lassign [dict get $inside $corner] partition_mean partition_earliest partition_latest

    set off [expr {max(abs($top_earliest - $top_mean), abs($top_latest - $top_mean))}]
    set worst "top registers"
    set offsets {}
    dict for {name arrivals} $pin_arrivals {
      set pin_arrival [dict get $arrivals $corner]
      lappend offsets [expr {$pin_arrival + $partition_mean - $top_mean}]
      foreach time [list $partition_earliest $partition_latest] {
        set apart [expr {abs($pin_arrival + $time - $top_mean)}]
        if {$apart > $off} {
          set off $apart
          set worst $name
        }
      }
    }
    target port_clock_$corner "+/- [format %.1f $window] ps" \
      [format "top mean %.1f ps, facing registers %+.1f to %+.1f, partition means %+.1f to %+.1f: %.1f ps off (%s)" \
        $top_mean [expr {$top_earliest - $top_mean}] [expr {$top_latest - $top_mean}] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $off $worst] \
      [expr {$off <= $window}]
  }
}

write_targets
