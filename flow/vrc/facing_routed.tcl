# ------------------------------------------------------------------
# facing_routed.tcl       Clock window of the facing registers, routed stages
# ------------------------------------------------------------------

# Every routed stage of the top checks the registers facing the
# partitions twice (flow/vrc/facing_clock.tcl, Budgets 5.2):
#
# - before its changes, on the extracted wires of the stage that it
#   reads, against the window itself: the routed result of each stage,
#   5_route's first clock wires among them, is so judged on its own
#   extraction by the stage after it, and the finish by make targets-vrc;
# - after its changes, on its own estimate of the changed nets, against
#   the window less facing_margin, before it routes anything.
#
# A stage that finds a register outside stops. The margin is the one
# that the clock tree stage keeps: in R31 the last-misses stage's
# estimate read a rerouted trunk 11.3 ps early.

source flow/vrc/facing_clock.tcl

set facing_margin 10.0

proc check_facing_before {stage source} {
  check_facing_window ${stage}_before 0.0 "extracted wires of $source"
}

proc check_facing_changed {stage} {
  check_facing_window ${stage}_changed $::facing_margin "extracted wires, changed nets estimated by the stage"
}
