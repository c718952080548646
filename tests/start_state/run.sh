#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Start state check of RAM accesses
# ------------------------------------------------------------------

# Run from the project's root: tests/start_state/run.sh [RTL_FOLDER]
# START_STATE_WORK names the work folder, build/start_state unless given.
# Each run goes once from an all-zero and once from an all-one start.
# Every RAM access and control output after the first reset must be
# equal in both, or a register that reset leaves alone reaches them.
set -u -o pipefail

rtl=${1:-rtl}
work=${START_STATE_WORK:-build/start_state}
build_limit=600
run_limit=120
tests=(workload bubbles backpressure core_reset ring_reset registers edges stress)
period_ns=0.909
rams_expected=40

fail() {
  echo "FAIL $*"
  echo "START STATE FAIL"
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
# plain write. Each RAM folds its accesses into a signature.
kit=$FLOW_HOME/platforms/asap7/verilog
rams=$work/rams.v
for file in $kit/fakeram7_256x32.v $kit/fakeram_256x64.v; do
  [ -f $file ] || fail "missing kit model $file"
done
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
    -e 's/^endmodule/`include "vrc_start_state_ram.vh"\nendmodule/' \
    $kit/fakeram7_256x32.v $kit/fakeram_256x64.v > $rams \
  || fail "cannot write $rams"
grep -q 'mem\[addr_in\] <= wd_in' $rams || fail "the RAM models' write was not found"
[ "$(grep -c 'vrc_start_state_ram.vh' $rams)" = 2 ] || fail "the RAM models' end was not found"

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

# Every variable without an initial value takes the start that
# +verilator+rand+reset chooses.
start=$SECONDS
timeout $build_limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique -j 4 --Mdir $work/obj --top-module vrc_start_state_tb -o bench -Itests/start_state \
  $rams $clock_gate $rtl/common/*.sv $rtl/pipe/*.sv $rtl/top/*.sv tb/*.sv tests/start_state/vrc_start_state_tb.sv \
  > $work/build.log 2>&1
status=$?
[ $status -ne 124 ] || fail "build timed out after $build_limit s"
[ $status -eq 0 ] && [ -x $work/obj/bench ] \
  || fail "build failed: $(grep -m1 '%Error' $work/build.log || tail -n1 $work/build.log)"
echo "built in $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Usage: run_start TEST START, where START is 0 (zeros) or 1 (ones)
run_start() {
  local log=$work/$1.start$2.log
  timeout $run_limit $work/obj/bench +verilator+seed+1 +verilator+rand+reset+$2 \
    +test=$1 +period_ns=$period_ns > $log 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "timed out after $run_limit s"
  elif grep -q -E '^BENCH FAIL|%Error' $log; then
    grep -m1 -E '^BENCH FAIL|%Error' $log
  elif [ $status -ne 0 ]; then
    echo "exit status $status, see $log"
  elif ! grep -q '^BENCH PASS$' $log; then
    echo "no bench verdict, see $log"
  elif [ "$(grep -c '^START STATE RAM .* [0-9]* accesses [0-9a-f]*$' $log)" != $rams_expected ]; then
    echo "$(grep -c '^START STATE RAM ' $log) RAM signatures, expected $rams_expected, see $log"
  elif [ "$(grep -c '^START STATE CONTROL [0-9]* cycles [0-9a-f]*$' $log)" != 1 ]; then
    echo "no control signature, see $log"
  fi
}

failed=0
for test in "${tests[@]}"; do
  problem=""
  for start in 0 1; do
    result=$(run_start $test $start)
    if [ -n "$result" ]; then
      problem="${problem}start $start: $result; "
    fi
  done
  if [ -n "$problem" ]; then
    echo "FAIL $test: $problem"
    failed=$((failed + 1))
    continue
  fi

  zeros=$work/$test.start0.log
  ones=$work/$test.start1.log
  cycles=$(sed -n 's/^START STATE CONTROL \([0-9]*\) cycles.*/\1/p' $zeros)
  accesses=$(sed -n 's/^START STATE RAM .* \([0-9]*\) accesses.*/\1/p' $zeros | awk '{ sum += $1 } END { print sum }')
  differ=$(diff <(grep '^START STATE ' $zeros | sort) <(grep '^START STATE ' $ones | sort) \
    | sed -n 's/^< START STATE \(RAM \)\?\([^ ]*\) .*/\2/p')
  if [ -n "$differ" ]; then
    echo "FAIL $test: differs between the starts at $(sed 's/^vrc_start_state_tb\.u_bench\.//' <<< "$differ" | paste -sd ' ')"
    grep -h '^START STATE ' $zeros $ones | grep -F "$(head -n1 <<< "$differ") " | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "PASS $test: $accesses RAM accesses and $cycles cycles of control outputs equal from both starts"
  fi
done

if [ $failed -ne 0 ]; then
  echo "START STATE FAIL: $failed of ${#tests[@]} runs failed"
  exit 1
fi
echo "START STATE PASS: ${#tests[@]} of ${#tests[@]} runs"
