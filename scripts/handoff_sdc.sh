#!/bin/bash
# ------------------------------------------------------------------
# handoff_sdc.sh          Hand-off SDC of one level, written and checked
# ------------------------------------------------------------------

# Usage: scripts/handoff_sdc.sh LEVEL DATABASE SPEF PACKAGE [PARTITION_VIEWS]
# Run from the project's root. Each mode's file is written from the
# routed block, copied into PACKAGE, read there again in a session of
# its own, and must give exactly the constraints of the flow's file.

set -uo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 LEVEL DATABASE SPEF PACKAGE [PARTITION_VIEWS]" >&2
  exit 2
fi
level=$1
database=$2
spef=$3
package=$4
partition_views=${5:-}
work=build/handoff_sdc/$(echo "${package#build/}" | tr / _)
openroad=${OPENROAD:-openroad}
session_timeout=${SESSION_TIMEOUT:-1800}

for file in "$database" "$spef"; do
  if [ ! -r "$file" ]; then
    echo "handoff_sdc: $file not found" >&2
    exit 1
  fi
done
if ! command -v "$openroad" > /dev/null; then
  echo "handoff_sdc: $openroad not found" >&2
  exit 1
fi
if [ ! -d "$package" ]; then
  echo "handoff_sdc: no package folder $package" >&2
  exit 1
fi
rm -rf "$work" && mkdir -p "$work/logs"

session() {
  local step=$1 mode=$2
  shift 2
  env BLOCK="$level" SOURCE_DB="$database" MODE="$mode" OUT_DIR="$work" PARTITION_VIEWS="$partition_views" "$@" \
    timeout "$session_timeout" "$openroad" -exit -no_init -threads 1 \
    -log "$work/logs/${step}_$mode.log" scripts/handoff_sdc.tcl > "$work/logs/${step}_$mode.out" 2>&1
}

file_name() {
  if [ "$1" = base ]; then
    echo "$level.sdc"
  else
    echo "$level.$1.sdc"
  fi
}

# ------------------------------------------------------------------
# Package files
# ------------------------------------------------------------------

modes="base func shift"
declare -A jobs
for mode in $modes; do
  session write "$mode" SPEF="$spef" &
  jobs[$mode]=$!
done
failed=0
for mode in $modes; do
  if ! wait "${jobs[$mode]}"; then
    echo "handoff_sdc: $level $mode not written: $(grep -m 1 '^Error' "$work/logs/write_$mode.out" || echo "see $work/logs/write_$mode.out")" >&2
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

for mode in $modes; do
  cp "$work/$(file_name "$mode")" "$package/"
done

# ------------------------------------------------------------------
# Check in the package folder
# ------------------------------------------------------------------

for mode in $modes; do
  session check "$mode" PACKAGE="$package" &
  jobs[$mode]=$!
done
for mode in $modes; do
  name=$(file_name "$mode")
  if ! wait "${jobs[$mode]}"; then
    echo "FAIL $package/$name: $(grep -m 1 '^Error' "$work/logs/check_$mode.out" || echo "no message, see $work/logs/check_$mode.out")" >&2
    failed=1
  elif ! cmp -s "$work/$name.flow" "$work/$name.package"; then
    echo "FAIL $package/$name gives other constraints than constraints/$name:" >&2
    diff "$work/$name.flow" "$work/$name.package" | head -n 6 >&2
    failed=1
  else
    echo "PASS $package/$name loads in its folder and gives the constraints of constraints/$name"
    grep -h 'budgets count from' "$work/logs/write_$mode.log" | sed 's/^/  /'
  fi
done
exit $failed
