# ------------------------------------------------------------------
# flat_timing.tcl         Flat timing of the top and its partitions
# ------------------------------------------------------------------

# Run in sta from the project's root, one session for each corner and
# mode, as scripts/flat_timing.sh does. The session takes its inputs
# from the environment and exits with 1 when any check fails.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner            [setting CORNER slow]
set mode              [setting MODE func]
set top_netlist       [setting TOP_NETLIST build/vrc/6_final.v]
set top_spef          [setting TOP_SPEF build/vrc/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST build/vrc_pipe/6_final.v]
set partition_spef    [setting PARTITION_SPEF build/vrc_pipe/6_final.spef]
set partition_views   [setting PARTITION_VIEWS build/vrc_pipe/views]
set report_dir        [setting REPORT_DIR build/flat/reports]
set unextracted_top   [setting ALLOW_UNEXTRACTED_TOP 0]

set session     ${mode}_$corner
set sdc_file    constraints/vrc.$mode.sdc
set budget_toml [setting BUDGET_TOML signoff/vrc_pipe.toml]
set view_file   $partition_views/vrc_pipe_$corner.lib

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set top_extracted [file readable $top_spef]
if {!$top_extracted && !$unextracted_top} {
  error "top parasitics $top_spef not found"
}
foreach file [list $top_netlist $partition_netlist $partition_spef $sdc_file \
    constraints/vrc.sdc $budget_toml $view_file] {
  if {![file readable $file]} {
    error "input $file not found"
  }
}
file mkdir $report_dir

# The flow's corners, Vt flavours and ASAP7 views
source flow/lib/asap7.tcl
if {![dict exists $corner_pvt $corner]} {
  error "unknown corner $corner, not one of [dict keys $corner_pvt]"
}
set pvt [dict get $corner_pvt $corner]

# The partition's SRAM masters, from its own flow settings
set partition_settings [interp create]
$partition_settings eval [list source flow/vrc_pipe/setup.tcl]
set macro_masters [$partition_settings eval {set macro_masters}]
interp delete $partition_settings

# One set of partition budgets, as shares of the period outside the
# partition: the first entry of each list bounds -min, the second -max.
set shares [exec python3 -c {
import sys, tomllib
ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]
every = [port for port in ports if port["name"] == "*"][0]
print(*every["input_pct"], *every["output_pct"])
} $budget_toml]
if {[llength $shares] != 4} {
  error "$budget_toml: no input_pct and output_pct for every port"
}
lassign [lmap share $shares {expr {$share / 100.0}}] \
  input_min_share input_max_share output_min_share output_max_share

# Runs a script in the caller's scope and returns what it printed, so
# that warnings can be judged. An error is raised again after the
# output is shown.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $result
  }
  return $text
}

proc finite {value} {
  if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
    return 0
  }
  return [expr {abs($value) < 1e20}]
}

# A time in ps for the tables, or a dash where there is none
proc ps {value} {
  if {[finite $value]} {
    return [format %.1f $value]
  }
  return -
}

set start [clock seconds]
proc progress {step} {
  puts [format "flat timing: %-22s %4d s" $step [expr {[clock seconds] - $::start}]]
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

# The cell Liberty goes first, because the first file read sets the
# units (ps, fF). The fakeram views are typical only. Message 1212 is
# the platform's own suppression, of timing groups on output pins.
suppress_msg 1212
foreach suffix $vt_suffixes {
  foreach file [liberty_files $pvt $suffix] {
    read_liberty $file
  }
}
foreach master $macro_masters {
  read_liberty [macro_liberty $master]
}

progress libraries

set link_log [captured {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design vrc
}]

# Fillers and taps have no Liberty and stand as empty black boxes. Any
# other cell without a view would drop its paths without a word.
set physical_only {FILLER* TAPCELL*}
foreach line [warnings $link_log] {
  if {[regexp {module (\S+) not found} $line -> master]} {
    set known 0
    foreach pattern $physical_only {
      if {[string match $pattern $master]} {
        set known 1
      }
    }
    if {$known} {
      continue
    }
  }
  error "netlists: $line"
}

set copies [lsort -dictionary [lmap cell [get_cells * -filter ref_name==vrc_pipe] {get_full_name $cell}]]
if {$copies ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5 u_pipe6 u_pipe7}} {
  error "the top holds the partitions {$copies}, not u_pipe0 to u_pipe7"
}
foreach copy $copies {
  if {![llength [get_cells -quiet $copy/*]]} {
    error "$copy is empty: $partition_netlist does not define vrc_pipe"
  }
}

# The copy that holds a pin, or the top
proc level {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

progress netlists

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The top goes first. A net read at the top is made afresh, and each
# copy's port nets are then joined to the top net that they continue.
# The same partition parasitics serve all eight copies, since the kit
# has one set of extraction rules.
set spef_reads {}
if {$top_extracted} {
  lappend spef_reads {} $top_spef
}
foreach copy $copies {
  lappend spef_reads $copy $partition_spef
}
foreach {copy file} $spef_reads {
  if {$copy eq ""} {
    set spef_log [captured {read_spef $file}]
  } else {
    set spef_log [captured {read_spef -path $copy $file}]
  }
  set found [warnings $spef_log]
  if {[llength $found]} {
    error "read_spef $copy $file: [lindex $found 0] ([llength $found] in all)"
  }
}

progress parasitics

# A driver whose net has a load must have all of that net's wire. An
# SRAM output that nothing reads has no net to annotate.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "report_parasitic_annotation names $name, which is not a pin"
  }
  set pins [$pin connected_pin_iterator]
  set load 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set load 1
    }
  }
  $pins finish
  return $load
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "report_parasitic_annotation: unparsed report"
}
set section ""
set unannotated_top 0
set unannotated_partition 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated*" $line]} {
    set section partial
  } elseif {[string match "Found * unannotated*" $line]} {
    set section none
  } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> driver]} {
    if {[level $driver] ne "top"} {
      incr unannotated_partition [has_load $driver]
    } elseif {!$top_extracted || [has_load $driver]} {
      incr unannotated_top
    }
  }
}
if {$unannotated_partition} {
  error "$unannotated_partition partition nets with loads have no parasitics"
}
if {$top_extracted && ($unannotated_top || $partial_count)} {
  error "$unannotated_top top nets without parasitics and $partial_count nets with part of their wire"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The tree is built, so the port budgets count from the registers'
# mean clock arrival. As in the flow, a name that matches nothing
# stops the session.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  ::sta::sta_warn_plain $id $message
  error "STA-$id $message"
}
set failed [catch {read_sdc $sdc_file} result]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$failed} {
  error "$sdc_file: $result"
}

# In shift the mode file holds scan_en at 1 on its port. OpenSTA then
# passes no rising edge through an integrated clock gate, whose SE pin
# the constant reaches, and leaves every register behind the gate
# untimed: in each partition copy the slot, ray and table gates clock
# about 3,100 of its 3,497 registers. The constant therefore moves from
# the port to the leaf loads of its buffer tree, each with its value
# through the tree's inverters, and the gates' SE pins stay free. The
# shift paths then have the clocks that the tester gives them, and
# the gates' own SE pins are timed from the port as data.
proc tree_loads {port_name} {
  set found {}
  set todo [list [list [sta::find_pin $port_name] 1]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item driver same
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [get_pins -of_objects $cell -filter direction==output]
        if {[llength $out] != 1} {
          error "[get_full_name $cell] ($master) in the $port_name tree has [llength $out] outputs"
        }
        lappend todo [list [sta::find_pin [get_full_name $out]] \
          [expr {[string match INV* $master] ? !$same : $same}]]
      } else {
        lappend found [list $pin $master $same]
      }
    }
    $pins finish
  }
  return $found
}

set scan_en_loads {}
if {$mode eq "shift"} {
  set loads [tree_loads scan_en]
  unset_case_analysis [get_ports scan_en]
  foreach load $loads {
    lassign $load pin master same
    set kind "$master/[regsub {^.*/} [get_full_name $pin] {}]"
    dict incr scan_en_loads $kind
    if {[string match ICG* $master]} {
      continue
    }
    set_case_analysis [expr {$same ? 1 : 0}] $pin
  }
  set gate_count 0
  dict for {kind count} $scan_en_loads {
    if {[string match ICG* $kind]} {
      incr gate_count $count
    }
  }
  if {$gate_count != 3 * [llength $copies]} {
    error "scan_en reaches $gate_count clock gate pins, not three in each of [llength $copies] copies: $scan_en_loads"
  }
}

# The top's SDC has no SRAM of its own, so the partition SDC's 10%
# derate on the typical-only fakeram views is set here for every copy.
set sram_cells [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# The core and register clocks share no period, which each path search
# would say again. Their crossings are bounded by set_max_delay.
suppress_msg 1010

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# The constraints as read, and the core clock's uncertainty from them
set sdc_as_read $report_dir/${session}_as_read.sdc
write_sdc -digits 3 $sdc_as_read
set channel [open $sdc_as_read]
set constraints [read $channel]
close $channel
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) clk\n" $constraints -> uncertainty($side)]} {
    error "$sdc_as_read: no $side uncertainty on clk"
  }
}
set period [get_property [get_clocks clk] period]

progress constraints

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
set paths_file $report_dir/${session}_paths.txt
set channel [open $paths_file w]
puts $channel "Worst paths of vrc, mode $mode, corner $corner ($pvt)\n"
close $channel

proc check_name {side} {
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

# The worst path, through any of the ports if some are given, with the
# delay of the net on which it crosses the copy's edge. Its full report
# goes to the paths file.
proc worst_path {side title {through {}} {copy {}}} {
  set worst ""
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  foreach end [find_timing_paths {*}$options] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set net NaN
  set previous {}
  foreach point [get_property $worst points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[llength $previous] && ([level $name] eq $copy) != ([level [lindex $previous 0]] eq $copy)} {
      set net [expr {$arrival - [lindex $previous 1]}]
      break
    }
    set previous [list $name $arrival]
  }
  sta::redirect_file_append_begin $::paths_file
  puts "==== $title, [check_name $side]\n"
  sta::report_path_ends [list $worst]
  sta::redirect_file_end
  return [dict create slack [get_property $worst slack] net $net \
    endpoint [get_full_name [get_property $worst endpoint]]]
}

# Failures by kind, each with its count and its worst case
set failures {}
proc fail {kind value where} {
  if {![dict exists $::failures $kind]} {
    dict set ::failures $kind [list 0 $value $where]
  }
  lassign [dict get $::failures $kind] count worst place
  if {[finite $value] && (![finite $worst] || $value < $worst)} {
    set worst $value
    set place $where
  }
  dict set ::failures $kind [list [incr count] $worst $place]
}

set design_rows {}
foreach {check side} {setup max hold min} {
  set path [worst_path $side "whole design"]
  if {![llength $path]} {
    error "no $check path in the whole design"
  }
  set wns [dict get $path slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set figure(${check}_wns_ps) $wns
  set figure(${check}_tns_ps) $tns
  lappend design_rows [format "%-8s %9s %11s  %s" $check [ps $wns] [ps $tns] [dict get $path endpoint]]
  if {$wns < 0} {
    fail "$check slack of the whole design" $wns [dict get $path endpoint]
  }
}

# Every endpoint is timed: a register behind a clock that passes no
# edge, or an endpoint without a constraint, would be left out of the
# figures above without a word.
set setup_log [captured {check_setup -verbose -no_clock -unconstrained_endpoints}]
set untimed(unconstrained) {}
set untimed(unclocked) {}
set section ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section unconstrained
    set untimed_count($section) $count
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set section unclocked
    set untimed_count($section) $count
  } elseif {$section ne "" && [regexp {^  (\S+)$} $line -> name]} {
    lappend untimed($section) $name
  } elseif {[string trim $line] ne ""} {
    error "check_setup: unparsed line '$line'"
  }
}
foreach section {unconstrained unclocked} {
  if {[info exists untimed_count($section)] && $untimed_count($section) != [llength $untimed($section)]} {
    error "check_setup: $untimed_count($section) $section endpoints counted, [llength $untimed($section)] named"
  }
  set figure(${section}_endpoints) [llength $untimed($section)]
  foreach name $untimed($section) {
    fail "$section endpoints" NaN $name
  }
}
lappend design_rows [format "%-8s %9d %11s  %s" "no clock" $figure(unclocked_endpoints) "" \
  [expr {$figure(unclocked_endpoints) ? [lindex $untimed(unclocked) 0] : "-"}]]
lappend design_rows [format "%-8s %9d %11s  %s" untimed $figure(unconstrained_endpoints) "" \
  [expr {$figure(unconstrained_endpoints) ? [lindex $untimed(unconstrained) 0] : "-"}]]
if {$mode eq "shift"} {
  lappend design_rows "" "  scan_en held at 1 on its leaf loads, not its port; clock gate SE pins left free:"
  dict for {kind count} $scan_en_loads {
    lappend design_rows [format "    %-28s %6d %s" $kind $count [expr {[string match ICG* $kind] ? "free" : "held"}]]
  }
}

progress "whole design"

# ------------------------------------------------------------------
# Partition ports
# ------------------------------------------------------------------

# Leaf pins of a copy on the net through one of its ports: the loads
# of an input, the driver of an output.
proc inside_pins {port copy} {
  set found {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [level [get_full_name $pin]] eq $copy
        && (([get_property $port direction] eq "input" && [$pin is_load])
            || ([get_property $port direction] eq "output" && [$pin is_driver]))} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

foreach copy $copies {
  foreach group {top_in top_out prev_in next_in} {
    set ports($copy,$group) {}
  }
  foreach port [get_pins $copy/*] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk"} {
      continue
    } elseif {[string match ring_prev_in* $name]} {
      lappend ports($copy,prev_in) $port
    } elseif {[string match ring_next_in* $name]} {
      lappend ports($copy,next_in) $port
    } elseif {$direction eq "input"} {
      lappend ports($copy,top_in) $port
    } elseif {$direction eq "output"} {
      lappend ports($copy,top_out) $port
    }
  }
}

# The copy that drives a ring group, seen through the buffers and
# inverters that repair put on the top's ring wires
proc ring_sender {copy group} {
  set port [lindex $::ports($copy,$group) 0]
  set sender ""
  foreach pin [sta::find_fanin_pins [list $port] 1 1 0 0 0 0] {
    set name [get_full_name $pin]
    if {[level $name] ne "top"} {
      set sender [level $name]
    }
  }
  return $sender
}

# ------------------------------------------------------------------
# Clock arrival at the registers
# ------------------------------------------------------------------

# Early and late clock arrival at every flop. The SRAMs are no
# registers of the budgets, and the flow maps to rising-edge flops only.
set register_arrival {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $macro_masters} {
    continue
  }
  if {![regexp {^(SDFH|DFFH)} $master]} {
    error "[get_full_name $pin] is on a $master, not a rising-edge flop"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[finite $early] && [finite $late]} {
    dict set register_arrival [get_full_name $pin] [list $early $late]
  }
}

proc mean {values} {
  if {![llength $values]} {
    return NaN
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc midpoint {times} {
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Each copy's budgets count from the flop nearest the mean of its
# flops' midpoints, as the partition SDC's at_mean_arrival picks it.
foreach copy $copies {
  set flops($copy) {}
}
dict for {pin times} $register_arrival {
  set copy [level $pin]
  if {$copy ne "top"} {
    lappend flops($copy) $pin $times
  }
}
foreach copy $copies {
  if {![llength $flops($copy)]} {
    error "$copy has no clocked register"
  }
  set mean_arrival($copy) [mean [lmap {pin times} $flops($copy) {midpoint $times}]]
  set nearest Inf
  foreach {pin times} $flops($copy) {
    set distance [expr {abs([midpoint $times] - $mean_arrival($copy))}]
    if {$distance < $nearest} {
      set nearest $distance
      lassign $times reference_early($copy) reference_late($copy)
    }
  }

  # Arrival at the copy's clock pin, on its first leaf pins inside
  set leaves [inside_pins [get_pins $copy/clk] $copy]
  if {![llength $leaves]} {
    error "$copy/clk reaches no pin inside"
  }
  set clock_early($copy) [mean [lmap pin $leaves {get_property $pin arrival_min_rise}]]
  set clock_late($copy)  [mean [lmap pin $leaves {get_property $pin arrival_max_rise}]]
}

# ------------------------------------------------------------------
# Boundary paths
# ------------------------------------------------------------------

# Each copy in four groups of ports: from the top, to the top, and the
# ring from either neighbour. In shift the scan muxes select the
# chains, so a functional port may carry no timed path there.
set boundary_rows {}
set worst_boundary(max) Inf
set worst_boundary(min) Inf
foreach copy $copies {
  set queries [list \
    top_in  "top > $copy" \
    top_out "$copy > top" \
    prev_in "[ring_sender $copy prev_in] > $copy" \
    next_in "[ring_sender $copy next_in] > $copy"]
  foreach {group title} $queries {
    foreach side {max min} {
      set path [worst_path $side $title $ports($copy,$group) $copy]
      if {![llength $path]} {
        if {$mode eq "func"} {
          fail "no [check_name $side] path" NaN $title
        }
        set hop($title,$side) NaN
        set hop($title,net) NaN
        continue
      }
      set slack [dict get $path slack]
      set hop($title,$side) $slack
      if {$side eq "max"} {
        set hop($title,net) [dict get $path net]
      }
      if {$slack < $worst_boundary($side)} {
        set worst_boundary($side) $slack
      }
      if {$slack < 0} {
        fail "[check_name $side] slack on boundary paths" $slack $title
      }
    }
    lappend boundary_rows [format "%-8s %-20s %9s %9s %9s" $copy $title \
      [ps $hop($title,max)] [ps $hop($title,min)] [ps $hop($title,net)]]
  }
}
progress "boundary paths"
set figure(boundary_setup_ps) $worst_boundary(max)
set figure(boundary_hold_ps)  $worst_boundary(min)

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The budget leaves each copy the share of the period that the outside
# does not take. It counts from the reference flop's arrival, late for
# the outside's launch and early for its capture, as the partition's
# own sign-off does. The top's tree up to the clk pin is shared by the
# reference and the path, and that sign-off never sees its derate, so
# the spread of early and late at the clk pin is given back. An input's
# part runs from its first leaf pin inside, an output's to its last, so
# the wire of the port net is counted outside, where the flat netlist
# has no point to split it. Ports held constant are skipped.
proc edges {pin property combine} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return NaN
  }
  return [tcl::mathfunc::$combine {*}$values]
}

# The required time at an input's leaf pin is its arrival plus its
# slack, edge by edge, for setup, and less its slack for hold.
proc required {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack   [get_property $pin slack_${side}_$edge]
    if {[finite $arrival] && [finite $slack]} {
      lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $values]} {
    return NaN
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}

set port_rows {}
set budget_rows {}
set worst_budget Inf
foreach copy $copies {
  set spread [expr {$clock_late($copy) - $clock_early($copy)}]
  set early_reference $reference_early($copy)
  set late_reference  $reference_late($copy)
  foreach key {in,setup in,hold out,setup out,hold} {
    set worst($key) {Inf -}
  }
  set bus_slacks {}
  foreach group {top_in prev_in next_in top_out} {
    foreach port $ports($copy,$group) {
      set name [get_name $port]
      set bus [regsub {\[\d+\]$} $name {}]
      foreach pin [inside_pins $port $copy] {
        if {$group eq "top_out"} {
          set side out
          set late  [edges $pin arrival_max max]
          set early [edges $pin arrival_min min]
          if {![finite $late] || ![finite $early]} {
            continue
          }
          set setup [expr {$early_reference + (1 - $output_max_share) * $period - $uncertainty(setup) - $late + $spread}]
          set hold  [expr {$early - ($late_reference + $uncertainty(hold) - $output_min_share * $period) + $spread}]
        } else {
          set side in
          set late  [required $pin max]
          set early [required $pin min]
          if {![finite $late] || ![finite $early]} {
            continue
          }
          set setup [expr {$late - ($late_reference + $input_max_share * $period) + $spread}]
          set hold  [expr {$early_reference + $input_min_share * $period - $early + $spread}]
        }
        foreach {check slack} [list setup $setup hold $hold] {
          if {$slack < [lindex $worst($side,$check) 0]} {
            set worst($side,$check) [list $slack $name]
          }
          set key [list $bus $side $check]
          if {![dict exists $bus_slacks $key] || $slack < [dict get $bus_slacks $key]} {
            dict set bus_slacks $key $slack
          }
        }
      }
    }
  }
  set row [list $copy]
  foreach key {in,setup in,hold out,setup out,hold} {
    lassign $worst($key) slack name
    lassign [split $key ,] side check
    if {$name eq "-"} {
      fail "no timed port for the $side $check budget" NaN $copy
    } elseif {$slack < 0} {
      fail "$check budget broken" $slack "$copy $name"
    }
    if {$slack < $worst_budget} {
      set worst_budget $slack
    }
    lappend row [ps $slack] $name
  }
  lappend budget_rows [format "%-8s %9s %-17s %9s %-17s %9s %-17s %9s %-17s" {*}$row]
  foreach bus [lsort -dictionary -unique [lmap key [dict keys $bus_slacks] {lindex $key 0}]] {
    foreach side {in out} {
      if {[dict exists $bus_slacks [list $bus $side setup]]} {
        lappend port_rows [format "%-8s %-20s %-4s %9s %9s" $copy $bus $side \
          [ps [dict get $bus_slacks [list $bus $side setup]]] [ps [dict get $bus_slacks [list $bus $side hold]]]]
      }
    }
  }
}
progress budgets
set figure(budget_ps) $worst_budget

# ------------------------------------------------------------------
# Clock skew at the boundary
# ------------------------------------------------------------------

# The partition's insertion delay as its timing view gives it
set channel [open $view_file]
set view [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $view]} {
  error "$view_file is not in ps"
}
set tree_path {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
foreach bound {min max} {
  if {![regexp [string map [list BOUND $bound] $tree_path] $view -> view_tree($bound)]} {
    error "$view_file: no ${bound}_clock_tree_path on clk"
  }
}

# The top's registers that launch into each copy, and the registers of
# the copy that capture from them
set skew_rows {}
foreach copy $copies {
  set loads {}
  foreach port $ports($copy,top_in) {
    lappend loads {*}[inside_pins $port $copy]
  }
  set launch {}
  foreach pin [sta::find_fanin_pins $loads 1 1 0 0 0 0] {
    set name [get_full_name $pin]
    if {[level $name] eq "top" && [dict exists $register_arrival $name]} {
      lappend launch [midpoint [dict get $register_arrival $name]]
    }
  }
  set capture {}
  foreach pin [sta::find_fanout_pins $loads 1 1 0 0 0 0] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock==1] {
      set name [get_full_name $clock_pin]
      if {[level $name] eq $copy && [dict exists $register_arrival $name]} {
        lappend capture [midpoint [dict get $register_arrival $name]]
      }
    }
  }
  if {![llength $launch] || ![llength $capture]} {
    error "$copy: no pair of registers across its inputs"
  }
  set clock_pin [expr {($clock_early($copy) + $clock_late($copy)) / 2}]
  set top_mean  [mean $launch]
  set copy_mean [mean $capture]
  set skew($copy) [expr {$copy_mean - $top_mean}]
  lappend skew_rows [format "%-8s %8d %9s %9d %9s %9s %9s %9s %13s %9s" \
    $copy [llength $launch] [ps $top_mean] [llength $capture] [ps $copy_mean] [ps $skew($copy)] \
    [ps $clock_pin] [ps [expr {$mean_arrival($copy) - $clock_pin}]] \
    "[ps $view_tree(min)]..[ps $view_tree(max)]" [ps $hop(top > $copy,min)]]
}
progress "clock skew"
set figure(skew_ps) [tcl::mathfunc::max {*}[lmap copy $copies {expr {abs($skew($copy))}}]]

# ------------------------------------------------------------------
# Ring wrap and turn
# ------------------------------------------------------------------

# The wrap and the turn run a row pitch down the side margins, the
# other hops cross one channel.
set ring_rows {}
set row_hops {}
foreach copy $copies {
  foreach group {prev_in next_in} {
    set title "[ring_sender $copy $group] > $copy"
    if {$title in {"u_pipe7 > u_pipe0" "u_pipe0 > u_pipe7"}} {
      set kind wrap
    } elseif {$title in {"u_pipe3 > u_pipe4" "u_pipe4 > u_pipe3"}} {
      set kind turn
    } else {
      lappend row_hops $title
      continue
    }
    lappend ring_rows [format "%-20s %-5s %9s %9s %9s" $title $kind \
      [ps $hop($title,max)] [ps $hop($title,min)] [ps $hop($title,net)]]
  }
}
if {[llength $ring_rows] != 4} {
  error "the ring has [llength $ring_rows] wrap and turn hops, not 4"
}
foreach {label side combine} {setup max min hold min min net net max} {
  set values {}
  foreach title $row_hops {
    if {[finite $hop($title,$side)]} {
      lappend values $hop($title,$side)
    }
  }
  set channel_hop($label) NaN
  if {[llength $values]} {
    set channel_hop($label) [tcl::mathfunc::$combine {*}$values]
  }
}
lappend ring_rows [format "%-20s %-5s %9s %9s %9s" "[llength $row_hops] other hops" worst \
  [ps $channel_hop(setup)] [ps $channel_hop(hold)] [ps $channel_hop(net)]]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

if {[dict size $failures]} {
  set verdict "FLAT FAIL"
} else {
  set verdict "FLAT PASS"
}
if {!$top_extracted} {
  append verdict ", top wires not extracted"
}

set rule [string repeat - 72]
set lines [list \
  "Flat timing of vrc, mode $mode, corner $corner ($pvt)" "" \
  [format "%-22s %s" "top netlist" $top_netlist] \
  [format "%-22s %s" "top parasitics" [expr {$top_extracted ? $top_spef : "NONE"}]] \
  [format "%-22s %s" "partition netlist" "$partition_netlist, eight copies"] \
  [format "%-22s %s" "partition parasitics" $partition_spef] \
  [format "%-22s %s" "constraints" "$sdc_file, 10% derate on the SRAMs"]]
if {!$top_extracted} {
  lappend lines "" \
    "**** top wires not extracted: $unannotated_top top nets carry pin loads alone, and" \
    "**** $partial_count boundary nets lose their partition wire as well." \
    "**** These figures sign nothing off."
}
lappend lines "" "1 Whole design (ps)" $rule \
  [format "%-8s %9s %11s  %s" check wns tns endpoint] {*}$design_rows
lappend lines "" "2 Boundary paths, worst slack (ps)" $rule \
  [format "%-8s %-20s %9s %9s %9s" copy path setup hold net] {*}$boundary_rows
lappend lines "" "3 Partition budgets, slack of the part inside each copy (ps)" \
  "  outside: inputs [expr {round(100 * $input_max_share)}]% late, [expr {round(100 * $input_min_share)}]% early,\
  outputs [expr {round(100 * $output_max_share)}]% late, [expr {round(100 * $output_min_share)}]% early,\
  of [ps $period] ps" \
  $rule [format "%-8s %9s %-17s %9s %-17s %9s %-17s %9s %-17s" \
    copy in_setup port in_hold port out_setup port out_hold port] {*}$budget_rows
lappend lines "" "4 Clock arrival, top registers against the copy registers they feed (ps)" \
  "  mean arrival at the top's registers that launch into the copy and at the copy's that" \
  "  capture from them; insertion is the copy's mean less its clk pin, view_tree its view's" \
  $rule [format "%-8s %8s %9s %9s %9s %9s %9s %9s %13s %9s" \
    copy top_regs top_mean copy_regs copy_mean skew clk_pin insertion view_tree hold_in] {*}$skew_rows
lappend lines "" "5 Ring wrap and turn (ps)" $rule \
  [format "%-20s %-5s %9s %9s %9s" hop kind setup hold net] {*}$ring_rows
lappend lines "" $verdict
dict for {kind record} $failures {
  lassign $record count lowest place
  if {[finite $lowest]} {
    lappend lines [format "  %-40s %4d, worst %s ps at %s" $kind $count [ps $lowest] $place]
  } else {
    lappend lines [format "  %-40s %4d, first at %s" $kind $count $place]
  }
}

set channel [open $report_dir/${session}_timing.txt w]
puts $channel [join $lines \n]
close $channel

set channel [open $paths_file a]
puts $channel "==== Partition budgets by port, slack of the part inside (ps)\n"
puts $channel [format "%-8s %-20s %-4s %9s %9s" copy port side setup hold]
puts $channel [join $port_rows \n]
close $channel

# Figures for scripts/flat_timing.sh
set channel [open $report_dir/${session}_summary.txt w]
foreach name [lsort [array names figure]] {
  if {[string match *_ps $name]} {
    puts $channel [format "%-18s %s" $name [ps $figure($name)]]
  } else {
    puts $channel [format "%-18s %d" $name $figure($name)]
  }
}
puts $channel [format "%-18s %d" top_extracted $top_extracted]
puts $channel [format "%-18s %d" failures [tcl::mathop::+ 0 {*}[lmap {kind record} $failures {lindex $record 0}]]]
puts $channel [format "%-18s %s" verdict $verdict]
close $channel

puts [join $lines \n]
if {[dict size $failures]} {
  exit 1
}
