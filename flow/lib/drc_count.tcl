# ------------------------------------------------------------------
# drc_count.tcl           Violations in a detailed route's report
# ------------------------------------------------------------------

# The router writes its report, empty when it leaves no violation, to
# the file that -output_drc names. A missing or unreadable report
# is an error, never a count of zero.
proc route_violations {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "no detailed route report $file"
  }
  set channel [open $file]
  set report [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $report]
  # A report that holds text but no violation is not one the router
  # writes, so it is not read as clean.
  if {!$count && [string trim $report] ne ""} {
    error "unparsed detailed route report $file"
  }
  return $count
}
