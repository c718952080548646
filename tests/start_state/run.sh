#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Start state check of RAM accesses
# ------------------------------------------------------------------

# Run from the project's root:
#   tests/start_state/run.sh [RTL_FOLDER]
#   tests/start_state/run.sh gates TOP_NETLIST PARTITION_NETLIST [RTL_FOLDER]
# START_STATE_WORK names the work folder, build/start_state unless given.
# Each run goes once from an all-zero and once from an all-one start.
# Every RAM access and control output after the first reset must be
# equal in both, or a register that reset leaves alone reaches them.
# With gates, the netlists run as well and must equal the RTL.
set -u -o pipefail

work=${START_STATE_WORK:-build/start_state}
build_limit=1800
run_limit=900
parallel_runs=4
tests=(workload bubbles backpressure core_reset ring_reset registers ring_chain edges stress)
period_ns=0.909
rams_expected=40

fail() {
  echo "FAIL $*"
  echo "START STATE FAIL"
  exit 1
}

netlists=()
if [ "${1:-}" = gates ]; then
  [ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: $0 gates TOP_NETLIST PARTITION_NETLIST [RTL_FOLDER]"
  netlists=("$2" "$3")
  rtl=${4:-rtl}
  builds=(rtl gates)
else
  [ $# -le 1 ] || fail "usage: $0 [RTL_FOLDER]"
  rtl=${1:-rtl}
  builds=(rtl)
fi

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for folder in common pipe top; do
  [ -d $rtl/$folder ] || fail "no RTL folder $rtl/$folder"
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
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

# The RTL's clock gate latches ENA or SE while CLK is low.
clock_gate=$work/clock_gate.v
cat > $clock_gate <<'VERILOG'
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG

# ------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------

# Every variable without an initial value takes the start that
# +verilator+rand+reset chooses.
verilate() {
  local build=$1
  shift
  local start=$SECONDS
  timeout $build_limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique -j 4 --Mdir $work/$build --top-module vrc_start_state_tb -o bench -Itests/start_state \
    "$@" $rams tb/*.sv tests/start_state/vrc_start_state_tb.sv > $work/$build.build.log 2>&1
  local status=$?
  [ $status -ne 124 ] || fail "$build build timed out after $build_limit s"
  [ $status -eq 0 ] && [ -x $work/$build/bench ] \
    || fail "$build build failed: $(grep -m1 '%Error' $work/$build.build.log || tail -n1 $work/$build.build.log)"
  echo "$build built in $((SECONDS - start)) s"
}

verilate rtl $clock_gate $rtl/common/*.sv $rtl/pipe/*.sv $rtl/top/*.sv

# The netlists take the kit's cells from its Liberty functions, built
# without optimisation, as the scan shift check does.
if [ ${#netlists[@]} -gt 0 ]; then
  source tests/common/cell_models.sh
  mkdir -p $work/cells
  problem=$(write_cell_models $work/cells) || fail "$problem"
  copies=()
  for index in "${!netlists[@]}"; do
    problem=$(copy_netlist "${netlists[$index]}" $work/netlist_$index.v) || fail "$problem"
    copies+=($work/netlist_$index.v)
  done
  verilate gates -Wno-SPECIFYIGN -Wno-UNOPTFLAT -fno-dfg --threads 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $work/cells/cells.v $work/cells/clock_gates.v "${copies[@]}"
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Usage: run_start BUILD TEST START, where START is 0 (zeros) or 1 (ones)
run_start() {
  local log=$work/$1.$2.start$3.log
  timeout $run_limit $work/$1/bench +verilator+seed+1 +verilator+rand+reset+$3 \
    +test=$2 +period_ns=$period_ns > $log 2>&1
  echo "status $?" >> $log
}

# Usage: run_problem LOG; prints nothing for a run that ended well
run_problem() {
  local log=$1
  local status
  status=$(sed -n 's/^status //p' $log)
  if [ "$status" = 124 ]; then
    echo "timed out after $run_limit s"
  elif grep -q -E '^BENCH FAIL|%Error' $log; then
    grep -m1 -E '^BENCH FAIL|%Error' $log
  elif [ "$status" != 0 ]; then
    echo "exit status $status, see $log"
  elif ! grep -q '^BENCH PASS$' $log; then
    echo "no bench verdict, see $log"
  elif [ "$(grep -c '^START STATE RAM .* [0-9]* accesses [0-9a-f]*$' $log)" != $rams_expected ]; then
    echo "$(grep -c '^START STATE RAM ' $log) RAM signatures, expected $rams_expected, see $log"
  elif [ "$(grep -c '^START STATE CONTROL [0-9]* cycles [0-9a-f]*$' $log)" != 1 ]; then
    echo "no control signature, see $log"
  fi
}

export -f run_start
export work run_limit period_ns
for build in "${builds[@]}"; do
  for test in "${tests[@]}"; do
    for start in 0 1; do
      echo "$build $test $start"
    done
  done
done | xargs -P $parallel_runs -L 1 bash -c 'run_start "$@"' run_start

# Usage: signatures LOG
signatures() {
  grep '^START STATE ' $1 | sort
}

failed=0
reference=${builds[0]}
for test in "${tests[@]}"; do
  problem=""
  for build in "${builds[@]}"; do
    for start in 0 1; do
      result=$(run_problem $work/$build.$test.start$start.log)
      if [ -n "$result" ]; then
        problem="${problem}$build from start $start: $result; "
      fi
    done
  done
  if [ -n "$problem" ]; then
    echo "FAIL $test: $problem"
    failed=$((failed + 1))
    continue
  fi

  zeros=$work/$reference.$test.start0.log
  differ=""
  for build in "${builds[@]}"; do
    for start in 0 1; do
      other=$work/$build.$test.start$start.log
      names=$(diff <(signatures $zeros) <(signatures $other) \
        | sed -n 's/^> START STATE \(RAM \)\?\([^ ]*\) .*/\2/p')
      if [ -n "$names" ]; then
        if [ $build = $reference ]; then
          what="between the starts"
        else
          what="between the RTL and the netlists from start $start"
        fi
        differ="$what at $(sed 's/^vrc_start_state_tb\.u_bench\.//' <<< "$names" | paste -sd ' ')"
        first=$(head -n1 <<< "$names")
        break 2
      fi
    done
  done
  if [ -n "$differ" ]; then
    echo "FAIL $test: differs $differ"
    grep -h '^START STATE ' $zeros $other | grep -F "$first " | sed 's/^/  /'
    failed=$((failed + 1))
    continue
  fi

  cycles=$(sed -n 's/^START STATE CONTROL \([0-9]*\) cycles.*/\1/p' $zeros)
  accesses=$(sed -n 's/^START STATE RAM .* \([0-9]*\) accesses.*/\1/p' $zeros | awk '{ sum += $1 } END { print sum }')
  echo "PASS $test: $accesses RAM accesses and $cycles cycles of control outputs equal from both starts$([ ${#builds[@]} -gt 1 ] && echo ", in the RTL and the netlists")"
done

if [ $failed -ne 0 ]; then
  echo "START STATE FAIL: $failed of ${#tests[@]} runs failed"
  exit 1
fi
echo "START STATE PASS: ${#tests[@]} of ${#tests[@]} runs"
