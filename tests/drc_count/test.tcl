# ------------------------------------------------------------------
# test.tcl                The finishing stage's violation count
# ------------------------------------------------------------------

# Run from the project's root: tclsh tests/drc_count/test.tcl
# Feeds route_violations an empty report, a report with two
# violations, a report it cannot parse and a missing one, and exits
# with 1 unless it counts the first two and refuses the last two.
source flow/lib/drc_count.tcl

set work build/drc_count
file mkdir $work
set failures 0

proc expect_count {name text expected} {
  set file $::work/$name.rpt
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  if {[catch {route_violations $file} count]} {
    puts "FAIL $name: $count"
    incr ::failures
  } elseif {$count != $expected} {
    puts "FAIL $name: counted $count, expected $expected"
    incr ::failures
  } else {
    puts "PASS $name: $count"
  }
}

proc expect_error {name file} {
  if {[catch {route_violations $file} message]} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: counted $message instead of stopping"
    incr ::failures
  }
}

expect_count clean "" 0
expect_count two_shorts [join {
  "violation type: Short"
  "    srcs: net:clknet_leaf_12 net:VDD"
  "    bbox = ( 10.1, 20.2 ) - ( 10.3, 20.4) on Layer M3"
  "violation type: Metal Spacing"
  "    srcs: net:n_1 net:n_2"
  "    bbox = ( 11.1, 21.2 ) - ( 11.3, 21.4) on Layer M2"
  ""} \n] 2

set file $work/unparsed.rpt
set channel [open $file w]
puts $channel "detailed route stopped"
close $channel
expect_error unparsed $file

file delete -force $work/missing.rpt
expect_error missing $work/missing.rpt

if {$failures} {
  puts "drc_count: $failures of 4 cases failed"
  exit 1
}
puts "drc_count: 4 of 4 cases passed"
