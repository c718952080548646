# ------------------------------------------------------------------
# facing_routed.tcl       Clock window of the facing registers, routed stages
# ------------------------------------------------------------------

# Every routed stage of the top keeps the registers facing the
# partitions within the window of Budgets 5.2 (flow/vrc/facing_clock.tcl):
#
# - before its own changes it measures them on the extracted wires of
#   the stage that it reads (STAGE_before_facing_clock.txt), so that the
#   routed result of each stage, 5_route's first clock wires among them,
#   is read on its own extraction, and the finish by make targets-vrc;
# - each leaf whose facing registers lie further than the window less
#   facing_margin before the mean gets a buffer in front of its leaf
#   buffer, and the stage routes the leaf's parent net again with its
#   other changed nets;
# - after its changes it checks them on its own estimate against the
#   window itself, and stops if one lies outside
#   (STAGE_changed_facing_clock.txt).
#
# Routing moved them most: on the tree stage's estimate the facing
# registers of the new tree lay within -25.2 and +28.6 ps of the mean,
# on the first extraction of the routed top within -47.9 and +36.9 ps,
# the south strip's leaves earlier and the north strip's later than
# the estimate. The margin is the tree stage's.

source flow/vrc/facing_clock.tcl

set facing_margin 10.0
set facing_delay_cell BUFx4_ASAP7_75t_L

proc check_facing_before {stage source} {
  if {[catch {check_facing_window ${stage}_before 0.0 "extracted wires of $source"} message]} {
    if {![string match "*from the top's mean, over*" $message]} {
      error $message
    }
    puts "facing clock: $message; the stage repairs it"
  }
}

proc check_facing_changed {stage} {
  check_facing_window ${stage}_changed 0.0 "extracted wires, changed nets estimated by the stage"
}

# Delays the leaves whose facing registers are clocked too early; returns
# the nets to route again. A leaf that also holds a facing register
# clocked after the mean is listed and left.
proc repair_facing_early {stage prefix} {
  set limit [expr {[facing_window] - $::facing_margin}]
  set register_pins [top_register_pins]
  set facing [facing_register_pins $register_pins]
  set measured [facing_offsets $register_pins $facing]
  set leaves {}
  dict for {name times} [dict get $measured offsets] {
    set iterm [sta::sta_to_db_pin [dict get $register_pins $name]]
    set net [$iterm getNet]
    set low  [tcl::mathfunc::min {*}[dict values $times]]
    set high [tcl::mathfunc::max {*}[dict values $times]]
    set key [$net getName]
    if {[dict exists $leaves $key]} {
      lassign [dict get $leaves $key] - old_low old_high
      set low  [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
    }
    dict set leaves $key [list $net $low $high]
  }
  set changed {}
  set count 0
  set lines {}
  dict for {key entry} $leaves {
    lassign $entry net low high
    if {$low >= -$limit} {
      continue
    }
    if {$high > 0.0} {
      lappend lines [format "%s: %s left (facing %+.1f to %+.1f ps)" $stage $key $low $high]
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "$stage: the early leaf $key has no buffer to delay"
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] x y
    set name ${prefix}_$count
    insert_buffer -buffer_cell $::facing_delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # The leaf buffer's input net is now the delay buffer's output.
    set delay_net [[$buffer findITerm A] getNet]
    set delay_driver NULL
    foreach iterm [$delay_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay_driver [$iterm getInst]
      }
    }
    if {$delay_net eq $parent || $delay_driver eq "NULL"} {
      error "$stage: no delay buffer in front of [$buffer getName]"
    }
    lappend changed $parent $delay_net
    lappend lines [format "%s: %s in front of %s (facing %+.1f to %+.1f ps)" $stage [$delay_driver getName] [$buffer getName] $low $high]
    incr count
  }
  foreach line $lines {
    puts "facing clock: $line"
  }
  set channel [open $::report_dir/${stage}_facing_repair.txt w]
  puts $channel "# $stage: leaves delayed for facing registers earlier than -[format %.1f $limit] ps"
  puts $channel [join $lines \n]
  close $channel
  return $changed
}
