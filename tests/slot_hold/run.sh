#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Slot register hold and voxel trip checks
# ------------------------------------------------------------------

# Run from the project's root: tests/slot_hold/run.sh [RTL_FOLDER]
# The checks read the beam sequencer's registers and each partition's
# input register and first resampler stage by hierarchical names, which
# sign-off's flattened mutant builds do not keep, so they run here on
# the RTL as written.
set -u -o pipefail

rtl=${1:-rtl}
work=build/slot_hold
build_limit=600
run_limit=120
tests=(bubbles backpressure)
period_ns=0.909

fail() {
  echo "FAIL $*"
  echo "SLOT HOLD FAIL"
  exit 1
}

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for folder in common pipe top; do
  [ -d $rtl/$folder ] || fail "no RTL folder $rtl/$folder"
done

rm -rf $work
mkdir -p $work

# ------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------

# The kit's RAM write ORs the data into the old word, so it becomes a
# plain write, as the bench expects of an SRAM.
kit=$FLOW_HOME/platforms/asap7/verilog
rams=$work/rams.v
for file in $kit/fakeram7_256x32.v $kit/fakeram_256x64.v; do
  [ -f $file ] || fail "missing kit model $file"
done
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/fakeram7_256x32.v $kit/fakeram_256x64.v > $rams \
  || fail "cannot write $rams"
grep -q 'mem\[addr_in\] <= wd_in' $rams || fail "the RAM models' write was not found"

# The clock gate latches ENA or SE while CLK is low.
clock_gate=$work/clock_gate.v
cat > $clock_gate <<'VERILOG'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

start=$SECONDS
timeout $build_limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --Mdir $work/obj --top-module vrc_slot_hold_tb -o bench \
  $rams $clock_gate $rtl/common/*.sv $rtl/pipe/*.sv $rtl/top/*.sv tb/*.sv tests/slot_hold/vrc_voxel_trip_check.sv tests/slot_hold/vrc_slot_hold_tb.sv \
  > $work/build.log 2>&1
status=$?
[ $status -ne 124 ] || fail "build timed out after $build_limit s"
[ $status -eq 0 ] && [ -x $work/obj/bench ] \
  || fail "build failed: $(grep -m1 '%Error' $work/build.log || tail -n1 $work/build.log)"
echo "built in $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  timeout $run_limit $work/obj/bench +verilator+seed+1 +test=$test +period_ns=$period_ns > $log 2>&1
  status=$?
  counts=$(sed -n 's/^SLOT HOLD checked //p' $log)
  trips=$(grep -c '^VOXEL TRIP partition [0-7] checked [0-9]* slot and [0-9]* hold cycles, [0-9]* edges without a slot clock tick$' $log)
  fewest=$(sed -n 's/^VOXEL TRIP partition [0-7] checked \([0-9]*\) slot.*/\1/p' $log | sort -n | head -n1)
  if [ $status -eq 124 ]; then
    echo "FAIL $test: timed out after $run_limit s"
    failed=$((failed + 1))
  elif grep -q -E '^BENCH FAIL|%Error' $log; then
    echo "FAIL $test: $(grep -m1 -E '^BENCH FAIL|%Error' $log)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ]; then
    echo "FAIL $test: exit status $status, see $log"
    failed=$((failed + 1))
  elif ! grep -q '^BENCH PASS$' $log || [ -z "$counts" ]; then
    echo "FAIL $test: no verdict or no counts, see $log"
    failed=$((failed + 1))
  elif [ "$trips" -ne 8 ] || [ -z "$fewest" ]; then
    echo "FAIL $test: voxel trip counts for $trips of 8 partitions, see $log"
    failed=$((failed + 1))
  else
    echo "PASS $test: $counts; voxel trip in 8 partitions, at least $fewest slot cycles each"
  fi
done

if [ $failed -ne 0 ]; then
  echo "SLOT HOLD FAIL: $failed of ${#tests[@]} runs failed"
  exit 1
fi
echo "SLOT HOLD PASS: ${#tests[@]} of ${#tests[@]} runs"
