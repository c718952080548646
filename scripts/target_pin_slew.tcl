# ------------------------------------------------------------------
# target_pin_slew.tcl     Slew at the partitions' input pins
# ------------------------------------------------------------------

# Run from the project's root as make targets-vrc does, with DATABASE
# and SPEF naming the routed top. The partition's timing view gives its
# input pins no transition limit, so sign-off's electrical check does
# not judge them. Inside the partition each input drives a buffer of the
# cell library, whose input pins carry the library's limit, and the
# partition was timed with a BUFx4 driving each input. This script holds
# every input pin of the eight partitions to that cell's own limit at
# every corner, on the extracted parasitics.

source scripts/target_report.tcl
source flow/lib/asap7.tcl
source flow/$block_name/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 1

if {![info exists partition]} {
  error "target_pin_slew.tcl measures a top with partitions, not $block_name"
}
set corners [dict keys $corner_pvt]

measure partition_input_slew "the library's limit" {
  read_db [input_file DATABASE]
  set block [ord::get_db_block]
  define_corners {*}$corners
  foreach corner $corners {
    foreach suffix $vt_suffixes {
      foreach file [liberty_files [dict get $corner_pvt $corner] $suffix] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner [readable $partition_views/${partition}_$corner.lib]
  }
  set spef [input_file SPEF]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc [input_file SDC constraints/$design.func.sdc]
  set_propagated_clock [all_clocks]

  # The limit: the smallest max_transition that the cell library
  # gives the input of BUFx4_ASAP7_75t_L at any corner, the cell that the
  # partition's budgets assume at each input. OpenSTA keeps no property
  # for it, so it is read from the Liberty text.
  set limit {}
  foreach corner $corners {
    set file [lsearch -inline [liberty_files [dict get $corner_pvt $corner] L] *INVBUF*]
    set channel [open [readable $file] rb]
    set text [zlib gunzip [read $channel]]
    close $channel
    if {![regexp {cell \(BUFx4_ASAP7_75t_L\).*?pin \(A\)\s*\{[^\}]*?max_transition\s*:\s*([0-9.]+)\s*;} $text -> value]} {
      error "no max_transition on BUFx4_ASAP7_75t_L/A in $file"
    }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }

  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $pins]} {
    error "no connected partition input pin found"
  }
  # Worst slew over the corners, on the extracted wires
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  target partition_input_slew [format "%.0f ps" $limit] \
    [format "%.1f ps at %s, %d of %d pins over" $worst $worst_pin $over [llength $pins]] [expr {$over == 0}]
}

write_targets
