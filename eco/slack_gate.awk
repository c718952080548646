# ------------------------------------------------------------------
# slack_gate.awk          Finished partition's slacks held to zero
# ------------------------------------------------------------------

# The ECO script judges its repair in the session that made it; the
# finishing stage times the finished partition in a new session, as
# sign-off does, and this reads that stage's summary.

$1 == "setup_wns_slow_ps" || $1 == "hold_wns_fast_ps" {
  if (NF != 2 || $2 !~ /^-?[0-9]+(\.[0-9]+)?$/) {
    printf "%s line %d: unparsed: %s\n", FILENAME, FNR, $0
    failed = 1
    next
  }
  seen[$1]++
  if ($2 < 0) {
    printf "the finished partition misses %s by %s ps\n", $1, $2
    failed = 1
  } else {
    printf "finished partition %-18s %s\n", $1, $2
  }
}

END {
  if (seen["setup_wns_slow_ps"] != 1 || seen["hold_wns_fast_ps"] != 1) {
    printf "%s does not give each slack exactly once\n", FILENAME
    failed = 1
  }
  exit failed
}
