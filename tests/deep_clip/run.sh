#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Clip slice 511 in a 512-slice frame
# ------------------------------------------------------------------

# Run from the project's root: tests/deep_clip/run.sh [RTL_FOLDER]
# DEEP_CLIP_WORK names the work folder, build/deep_clip unless given.
# The case is written from the model on every run and never committed,
# since its voxel file holds 270,848 beats.
set -u -o pipefail

rtl=${1:-rtl}
work=${DEEP_CLIP_WORK:-build/deep_clip}
case_name=deep
slices=512
voxel_beats=$((slices * 529))
pixel_beats=2048
voxel_capacity=$((voxel_beats + 1))
cycle_limit=400000
generate_limit=300
build_limit=900
run_limit=300
period_ns=0.909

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

# The bench reads its case from CASES/NAME with NAME set by +test. The
# case runs as the workload test, a plain frame with the slice cadence.
mkdir -p $work/frame
ln -s ../cases/$case_name $work/frame/workload || fail "cannot link the case folder"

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
# Run
# ------------------------------------------------------------------

log=$work/run.log
start=$SECONDS
timeout $run_limit $work/obj/bench +verilator+seed+1 +test=workload +cases=$work/frame \
  +cycle_limit=$cycle_limit +period_ns=$period_ns > $log 2>&1
status=$?
seconds=$((SECONDS - start))
[ $status -ne 124 ] || fail "run timed out after $run_limit s, see $log"

problem=$(grep -m1 -E '^BENCH FAIL|%Error|%Warning|[Aa]ssertion' $log)
first=$(grep -m1 '^error:' $log | sed 's/^error: //')
[ -z "$problem" ] || fail "$problem${first:+, first error $first}"
[ $status -eq 0 ] || fail "exit status $status, see $log"
last=$(grep -v '^- ' $log | tail -n1)
[ "$last" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"

# A frame of 512 slices takes at least one cycle for every voxel beat.
cycles=$(sed -n 's/^\([0-9]*\) cycles, [0-9]* ring accesses$/\1/p' $log)
cadence=$(sed -n 's/^FIGURE slice_cycles //p' $log)
[ -n "$cycles" ] && [ -n "$cadence" ] || fail "no cycle count or slice cadence in $log"
[ "$cycles" -gt $voxel_beats ] || fail "$cycles cycles are too few for $voxel_beats voxel beats"
echo "ran in $seconds s: $cycles cycles, slice_cycles $cadence"

echo "DEEP CLIP PASS: $slices slices, clip 511 composited, $pixel_beats pixel beats equal to the model's," \
  "$cycles cycles, $((SECONDS - begin)) s"
