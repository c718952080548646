# ------------------------------------------------------------------
# target_report.tcl       Result table of the target scripts
# ------------------------------------------------------------------

# Sourced by each target script, which is run from the project's root
# with BLOCK and REPORT set. A target whose measurement stops on an
# error is listed as failed, with the error as its figure.

foreach name {BLOCK REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set block_name  $::env(BLOCK)
set report_file $::env(REPORT)

set target_rows {}

proc target {name limit measured passed} {
  lappend ::target_rows [list $name $limit $measured [expr {$passed ? "PASS" : "FAIL"}]]
}

proc measure {name limit body} {
  if {[catch {uplevel 1 $body} message]} {
    target $name $limit "not measured: [lindex [split $message \n] 0]" 0
  }
}

proc readable {file} {
  if {![file readable $file]} {
    error "$file not found"
  }
  return $file
}

# The file that an environment variable names, else the default
proc input_file {variable {default ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [readable $::env($variable)]
  }
  if {$default eq ""} {
    error "$variable is not set"
  }
  return [readable $default]
}

# Writes the table and ends the session, with status 1 on any failure
# or on an empty table.
proc write_targets {} {
  set header {target limit measured result}
  set widths {}
  foreach column {0 1 2} {
    set width [string length [lindex $header $column]]
    foreach row $::target_rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set format "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %-[lindex $widths 2]s  %s"

  set lines [list "$::block_name: [file tail [info script]]" [format $format {*}$header]]
  set failed [expr {![llength $::target_rows]}]
  foreach row $::target_rows {
    lappend lines [format $format {*}$row]
    if {[lindex $row 3] ne "PASS"} {
      set failed 1
    }
  }
  if {![llength $::target_rows]} {
    lappend lines "no target was measured"
  }

  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit $failed
}
