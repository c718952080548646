#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Clip slice 511 in a 512-slice frame
# ------------------------------------------------------------------

# Run from the project's root: tests/deep_clip/run.sh [RTL_FOLDER]
# DEEP_CLIP_WORK names the work folder, build/deep_clip unless given.
# The case is written from the model on every run and never committed,
# since its voxel file holds 541,696 beats.
set -u -o pipefail

rtl=${1:-rtl}
work=${DEEP_CLIP_WORK:-build/deep_clip}
case_name=deep
slices=512
tiles=2
voxel_beats=$((tiles * slices * 529))
pixel_beats=$((tiles * 2048))
voxel_capacity=$((voxel_beats + 1))
generate_limit=300
build_limit=900
period_ns=0.909

# Bench runs with their cycle and time limits
tests=(workload backpressure bubbles)
declare -A cycle_limit=([workload]=800000 [backpressure]=800000 [bubbles]=1600000)
declare -A run_limit=([workload]=90 [backpressure]=90 [bubbles]=150)

fail() {
  echo "DEEP CLIP FAIL: $*"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for folder in common pipe top; do
  [ -d $rtl/$folder ] || fail "no RTL folder $rtl/$folder"
done
for file in model/gen_cases.py model/vrc_model.py tb/vrc_tb.sv; do
  [ -f $file ] || fail "missing file $file"
done

# Only the folders written here are cleared, so copies of the RTL may
# stand beside them in the work folder.
mkdir -p $work || fail "cannot make $work"
rm -rf $work/cases $work/frame $work/obj $work/models.v $work/*.log
begin=$SECONDS

# ------------------------------------------------------------------
# Case from the model
# ------------------------------------------------------------------

start=$SECONDS
timeout $generate_limit python3 model/gen_cases.py --only $case_name --out $work/cases > $work/generate.log 2>&1
status=$?
[ $status -ne 124 ] || fail "case generation timed out after $generate_limit s"
[ $status -eq 0 ] || fail "case generation failed: $(tail -n1 $work/generate.log)"
written=$(sed -n "s/^$case_name  *writes .* voxel  *\([0-9]*\) .* pixel  *\([0-9]*\)\$/\1 \2/p" $work/generate.log)
[ "$written" = "$voxel_beats $pixel_beats" ] \
  || fail "the case holds '$written' voxel and pixel beats, expected $voxel_beats $pixel_beats"
for file in info regs vox depth pix; do
  [ -s $work/cases/$case_name/$file.hex ] || fail "missing case file $work/cases/$case_name/$file.hex"
done
echo "case written in $((SECONDS - start)) s: $(cat $work/generate.log)"

# The bench reads its case from CASES/NAME, with NAME the case that its
# test names: workload for the workload and backpressure runs, small for
# the bubble run. Both names lead to the deep case here.
mkdir -p $work/frame
for name in workload small; do
  ln -s ../cases/$case_name $work/frame/$name || fail "cannot link the case folder as $name"
done

# ------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------

# The kit's RAM write ORs the data into the old word, so it becomes a
# plain write, as the bench expects of an SRAM.
kit=$FLOW_HOME/platforms/asap7/verilog
models=$work/models.v
for file in $kit/fakeram7_256x32.v $kit/fakeram_256x64.v; do
  [ -f $file ] || fail "missing kit model $file"
done
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/fakeram7_256x32.v $kit/fakeram_256x64.v > $models \
  || fail "cannot write $models"
[ $(grep -c 'mem\[addr_in\] <= wd_in;' $models) -eq 2 ] || fail "the RAM models' write was not found"

# The clock gate latches ENA or SE while CLK is low.
cat >> $models <<'VERILOG'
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
  --assert --x-assign unique --x-initial unique -j 4 --Mdir $work/obj --top-module vrc_tb -o bench \
  -GVOXEL_CAPACITY=$voxel_capacity \
  $models $rtl/common/*.sv $rtl/pipe/*.sv $rtl/top/*.sv tb/*.sv \
  > $work/build.log 2>&1
status=$?
[ $status -ne 124 ] || fail "build timed out after $build_limit s"
[ $status -eq 0 ] && [ -x $work/obj/bench ] \
  || fail "build failed: $(grep -m1 '%Error' $work/build.log || tail -n1 $work/build.log)"
echo "built in $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Result line that each run must print besides its BENCH PASS
declare -A result=(
  [workload]='^FIGURE slice_cycles '
  [backpressure]='^note: second tile under way with [0-9]* pixel beats of the first waiting$'
  [bubbles]='^note: voxel bubbles of 1, 2 and 3 or more cycles at all 9 column phases'
)

# Verdict of one run's log, empty when it passed
verdict() {
  local test=$1 status=$2 log=$work/$1.log problem first last cycles
  if [ $status -eq 124 ]; then
    echo "timed out after ${run_limit[$test]} s, see $log"
    return
  fi
  problem=$(grep -m1 -E '^BENCH FAIL|%Error|%Warning|[Aa]ssertion' $log)
  first=$(grep -m1 '^error:' $log | sed 's/^error: //')
  if [ -n "$problem" ]; then
    echo "$problem${first:+, first error $first}"
    return
  fi
  if [ $status -ne 0 ]; then
    echo "exit status $status, see $log"
    return
  fi
  last=$(grep -v '^- ' $log | tail -n1)
  if [ "$last" != "BENCH PASS" ]; then
    echo "no BENCH PASS at the end of $log"
    return
  fi
  if ! grep -q "${result[$test]}" $log; then
    echo "no result line '${result[$test]}' in $log"
    return
  fi

  # A frame of two 512-slice tiles takes at least one cycle a voxel beat.
  cycles=$(sed -n 's/^\([0-9]*\) cycles, [0-9]* ring accesses$/\1/p' $log)
  if [ -z "$cycles" ]; then
    echo "no cycle count in $log"
  elif [ "$cycles" -le $voxel_beats ]; then
    echo "$cycles cycles are too few for $voxel_beats voxel beats"
  fi
}

failed=()
reason=""
for test in "${tests[@]}"; do
  log=$work/$test.log
  start=$SECONDS
  timeout ${run_limit[$test]} $work/obj/bench +verilator+seed+1 +test=$test +cases=$work/frame \
    +cycle_limit=${cycle_limit[$test]} +period_ns=$period_ns > $log 2>&1
  status=$?
  seconds=$((SECONDS - start))
  problem=$(verdict $test $status)
  if [ -n "$problem" ]; then
    echo "$test failed after $seconds s: $problem"
    failed+=($test)
    [ -n "$reason" ] || reason="$test: $problem"
    continue
  fi

  cycles=$(sed -n 's/^\([0-9]*\) cycles, [0-9]* ring accesses$/\1/p' $log)
  case $test in
    workload)     detail="slice_cycles $(sed -n 's/^FIGURE slice_cycles //p' $log)" ;;
    backpressure) detail=$(grep -m1 'depth beats of the second tile' $log | sed 's/^note: //') ;;
    bubbles)      detail=$(grep -m1 '^note: voxel bubbles' $log | sed 's/^note: //') ;;
  esac
  echo "$test ran in $seconds s: $cycles cycles, $detail"
done

if [ ${#failed[@]} -ne 0 ]; then
  names=$(printf '%s, ' "${failed[@]}")
  fail "${#failed[@]} of ${#tests[@]} runs failed (${names%, }), first $reason"
fi
echo "DEEP CLIP PASS: $slices slices in $tiles tiles, clip 511 composited, $pixel_beats pixel beats equal to" \
  "the model's in the workload, backpressure and bubbles runs, $((SECONDS - begin)) s"
