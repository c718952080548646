# ------------------------------------------------------------------
# target_ir.tcl           IR drop of both levels on each rail
# ------------------------------------------------------------------

# Run from the project's root as make targets-vrc does. PARTITION_IR
# and TOP_IR name the ir folders of the sign-off runs of both levels,
# which hold NET.voltage.csv and NET.log for every supply net, and
# DATABASE the top's final database. The partition's drop is its worst
# node against its own pins, and the top's the worst at the pins of
# any partition.

source scripts/target_report.tcl
source flow/lib/asap7.tcl
source flow/$block_name/setup.tcl
set_thread_count 1

# Static drop of a rail and its split between the levels (Budgets 8)
set rail_limit      3.0
set partition_share 0.5
set top_share       2.5

# The supply voltage that the run states in its log
proc supply_volts {folder net} {
  set file [readable $folder/$net.log]
  set channel [open $file]
  set log [read $channel]
  close $channel
  if {![regexp {Supply voltage\s*:\s*([-+0-9.eE]+)\s*V} $log -> volts]} {
    error "$file states no supply voltage"
  }
  return $volts
}

# {instance volts} of every node in a voltage file, the worst kept
proc node_volts {folder net ground} {
  set file [readable $folder/$net.voltage.csv]
  set channel [open $file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    error "$file: unexpected header '$header'"
  }
  set volts {}
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $channel
      error "$file: unparsed line $line_number '$line'"
    }
    lassign $fields instance - - - - value
    if {![dict exists $volts $instance]
        || ($ground ? $value > [dict get $volts $instance] : $value < [dict get $volts $instance])} {
      dict set volts $instance $value
    }
  }
  close $channel
  if {![dict size $volts]} {
    error "$file holds no node"
  }
  return $volts
}

# ------------------------------------------------------------------
# Supply nets and partitions
# ------------------------------------------------------------------

set rails {}
measure ir_inputs "both levels" {
  if {![info exists partition]} {
    error "the split is judged at the top, which holds the partitions"
  }
  set partition_folder [input_file PARTITION_IR]
  set top_folder [input_file TOP_IR]
  read_db [input_file DATABASE]
  set block [ord::get_db_block]

  set rails {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set rails [$net getName] [expr {[$net getSigType] eq "GROUND"}]
    }
  }
  set partition_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      lappend partition_cells [$inst getName]
    }
  }
  if {![dict size $rails] || ![llength $partition_cells]} {
    error "[dict size $rails] supply nets and [llength $partition_cells] partitions in the database"
  }

  # Both runs are judged at one supply, the power net's.
  set supply {}
  dict for {net ground} $rails {
    if {!$ground} {
      foreach folder [list $partition_folder $top_folder] {
        lappend supply [supply_volts $folder $net]
      }
    }
  }
  if {![llength $supply] || [llength [lsort -unique -real $supply]] != 1 || [lindex $supply 0] <= 0} {
    error "the runs state supplies of [join $supply {, }] V"
  }
  set volts [lindex $supply 0]
}
if {![info exists volts]} {
  write_targets
}

# ------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------

foreach net [lsort [dict keys $rails]] {
  measure ir_$net "<= $rail_limit % ($partition_share + $top_share)" {
    set ground [dict get $rails $net]
    set reference [expr {$ground ? 0.0 : $volts}]

    set inside 0.0
    dict for {instance value} [node_volts $partition_folder $net $ground] {
      set inside [expr {max($inside, abs($value - $reference))}]
    }

    set top_nodes [node_volts $top_folder $net $ground]
    set outside 0.0
    set worst ""
    foreach name $partition_cells {
      if {![dict exists $top_nodes $name]} {
        error "$top_folder/$net.voltage.csv gives no voltage at $name"
      }
      set drop [expr {abs([dict get $top_nodes $name] - $reference)}]
      if {$worst eq "" || $drop > $outside} {
        set outside $drop
        set worst $name
      }
    }

    set inside_pct  [expr {100 * $inside / $volts}]
    set outside_pct [expr {100 * $outside / $volts}]
    set total_pct   [expr {$inside_pct + $outside_pct}]
    target ir_$net "<= $rail_limit % ($partition_share + $top_share)" \
      [format "partition %.2f %%, top %.2f %% at %s: %.2f %% (%.2f mV of %.3f V)" \
        $inside_pct $outside_pct $worst $total_pct [expr {1000 * ($inside + $outside)}] $volts] \
      [expr {$total_pct <= $rail_limit}]
  }
}

write_targets
