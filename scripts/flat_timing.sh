#!/bin/bash
# ------------------------------------------------------------------
# flat_timing.sh          Flat timing sessions and their summary
# ------------------------------------------------------------------

# Run from the project's root. The inputs of scripts/flat_timing.tcl
# pass through the environment.

set -uo pipefail

export REPORT_DIR=${REPORT_DIR:-build/flat/reports}
log_dir=${LOG_DIR:-build/flat/logs}
threads=${THREADS:-2}
session_timeout=${SESSION_TIMEOUT:-1800}
sessions=${SESSIONS:-"func:slow func:fast func:typical shift:slow shift:fast"}
table=$REPORT_DIR/flat_timing.txt

if ! command -v sta > /dev/null; then
  echo "flat_timing: sta not found" >&2
  exit 1
fi
mkdir -p "$REPORT_DIR" "$log_dir"

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

figures="setup_wns_ps hold_wns_ps boundary_setup_ps boundary_hold_ps budget_ps skew_ps"
rows=()
failed=0
for session in $sessions; do
  export MODE=${session%%:*}
  export CORNER=${session##*:}
  name=${MODE}_$CORNER
  log=$log_dir/$name.log
  summary=$REPORT_DIR/${name}_summary.txt

  # Old reports go first, so that a crash cannot leave them standing.
  rm -f "$REPORT_DIR/$name"_*
  echo "flat timing, mode $MODE, corner $CORNER: $log"
  start=$SECONDS
  timeout "$session_timeout" sta -no_init -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))

  row=$(printf "%-6s %-8s" "$MODE" "$CORNER")
  if [ -r "$summary" ]; then
    for figure in $figures; do
      value=$(awk -v key="$figure" '$1 == key { print $2 }' "$summary")
      row+=$(printf " %9s" "${value:-?}")
    done
    verdict=$(awk '$1 == "verdict" { $1 = ""; sub(/^ /, ""); print }' "$summary")
  else
    row+=$(printf " %9s" - - - - - -)
    verdict=""
  fi

  if [ "$status" -eq 124 ]; then
    result="FAIL, timed out after $session_timeout s"
  elif [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
    cause=$(grep -m1 -E '^Error|not found' "$log" | cut -c1-100)
    result="FAIL, ${cause:-exit $status}, see $log"
  elif [ "$status" -ne 0 ] || [[ "$verdict" != "FLAT PASS"* ]]; then
    result=${verdict:-FAIL}
    [[ "$result" == "FLAT PASS"* ]] && result="FAIL, exit $status after $result"
  else
    result=$verdict
  fi
  [[ "$result" == "FLAT PASS"* ]] || failed=1
  rows+=("$row $(printf "%5d" "$seconds")  $result")
done

if [ ${#rows[@]} -eq 0 ]; then
  echo "flat_timing: no session in '$sessions'" >&2
  exit 1
fi

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

{
  echo "Flat timing of vrc and its eight partitions (ps)"
  echo
  echo "top netlist        ${TOP_NETLIST:-build/vrc/6_final.v}"
  echo "top parasitics     ${TOP_SPEF:-build/vrc/6_final.spef}"
  echo "partition netlist  ${PARTITION_NETLIST:-build/vrc_pipe/6_final.v}"
  echo "partition SPEF     ${PARTITION_SPEF:-build/vrc_pipe/6_final.spef}"
  echo "partition budgets  ${BUDGET_TOML:-signoff/vrc_pipe.toml}"
  echo
  printf "%-6s %-8s %9s %9s %9s %9s %9s %9s %5s  %s\n" mode corner setup hold \
    bnd_setup bnd_hold budget skew s result
  printf '%.0s-' {1..100}
  echo
  printf "%s\n" "${rows[@]}"
  echo
  if [ "$failed" -eq 0 ]; then
    echo "FLAT PASS"
  else
    echo "FLAT FAIL"
  fi
} > "$table"
cat "$table"
exit $failed
