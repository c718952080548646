# ------------------------------------------------------------------
# clock_leaves.tcl        Leaf buffers for flops on clock trunks
# ------------------------------------------------------------------

# The tree builder hangs a lone flop on a trunk net now and then, at
# the end of a long wire whose slew breaks the clock pin limit.
proc trunk_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set flops {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        incr buffers
      } elseif {[string match SDF* [$master getName]]} {
        lappend flops $pin
      }
    }
    if {$buffers && [llength $flops]} {
      foreach pin $flops {
        lappend sinks $net $pin
      }
    }
  }
  return $sinks
}

# Each such flop gets a leaf buffer of its own beside it. Returns the
# trunk nets, whose wires must be routed again.
proc buffer_trunk_sinks {sinks prefix} {
  set changed {}
  set count 0
  foreach {net pin} $sinks {
    set box  [[$pin getInst] getBBox]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::find_pin $name]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    lappend changed $net
    puts "leaf buffer for $name on [$net getName]"
    incr count
  }
  return $changed
}
