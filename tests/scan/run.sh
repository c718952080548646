#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Scan shift simulation of every chain
# ------------------------------------------------------------------

# Run from the project's root:
#   tests/scan/run.sh vrc_pipe PARTITION_NETLIST PARTITION_CHAINS
#   tests/scan/run.sh vrc TOP_NETLIST TOP_CHAINS PARTITION_NETLIST PARTITION_CHAINS
# SCAN_WORK names the work folder, build/scan_shift unless given.
set -u -o pipefail

build_limit=1200
run_limit=600
threads=2

fail() {
  echo "FAIL $*"
  echo "0 passed, 1 failed"
  exit 1
}

level=${1:-}
case $level in
  vrc_pipe)
    [ $# -eq 3 ] || fail "usage: $0 vrc_pipe NETLIST CHAINS"
    netlists=("$2")
    chain_files=("$3")
    bench_top=vrc_pipe_scan_tb
    ;;
  vrc)
    [ $# -eq 5 ] || fail "usage: $0 vrc NETLIST CHAINS PARTITION_NETLIST PARTITION_CHAINS"
    netlists=("$2" "$4")
    chain_files=("$5" "$3")
    bench_top=vrc_scan_tb
    ;;
  *)
    fail "unknown level '$level' (vrc_pipe or vrc)"
    ;;
esac

for file in "${netlists[@]}" "${chain_files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
for tool in verilator yosys awk timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

work=${SCAN_WORK:-build/scan_shift}/$level
rm -rf $work
mkdir -p $work

# ------------------------------------------------------------------
# Cell models and netlists
# ------------------------------------------------------------------

source tests/common/cell_models.sh
problem=$(write_cell_models $work) || fail "$problem"
cells=$work/cells.v
clock_gates=$work/clock_gates.v

sources=()
for index in "${!netlists[@]}"; do
  copy=$work/netlist_$index.v
  problem=$(copy_netlist "${netlists[$index]}" $copy) || fail "$problem"
  sources+=($copy)
done

defined_modules() {
  sed -n 's/^ *module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$@" | sort -u
}

instantiated_modules() {
  grep -h -o -E '^ [A-Za-z_][A-Za-z0-9_]* ' "$@" \
    | grep -v -w -E 'wire|input|output|inout|assign|reg|tri|supply0|supply1' \
    | tr -d ' ' | sort -u
}

# A macro takes the kit's own model.
models=($cells $clock_gates)
for module in $(comm -23 <(instantiated_modules "${sources[@]}") \
                         <(defined_modules "${sources[@]}" $cells $clock_gates)); do
  model=$FLOW_HOME/platforms/asap7/verilog/$module.v
  [ -f $model ] || fail "no model for cell $module"
  models+=($model)
done

# ------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------

# The first line of a chain file names its design.
chain_design() {
  sed -n '1s/^# \([A-Za-z_][A-Za-z0-9_]*\) scan chains,.*/\1/p' "$1"
}

level_chains=${chain_files[-1]}
[ "$(chain_design "$level_chains")" = "$level" ] \
  || fail "$level_chains does not describe $level"
grep -q -E "^ *module $level[ (]" ${sources[0]} \
  || fail "${netlists[0]} does not define $level"

# A partition line of the top's file stands for the partition's chain.
instances=""
hierarchy=""
if [ $level = vrc ]; then
  partition=$(chain_design ${chain_files[0]})
  [ -n "$partition" ] || fail "${chain_files[0]} does not name its design"
  grep -q -E "^ *module $partition[ (]" ${sources[1]} \
    || fail "${netlists[1]} does not define $partition"
  instances=$(grep -h -o -E "^ $partition [A-Za-z_][A-Za-z0-9_]* " ${sources[0]} \
              | awk '{ printf "%s:%s ", $2, $1 }')
  [ -n "$instances" ] || fail "${netlists[0]} has no instance of $partition"

  # The partition is built once as its own block, not once a copy.
  hierarchy=$work/hierarchy.vlt
  printf '`verilator_config\nhier_block -module "%s"\n' $partition > $hierarchy

  # Verilator's makefile for a hierarchical build gives the block's
  # source and makefile one rule with two targets, so that make with
  # more than one job can verilate the block twice at once into the
  # same folder; the library then lacks the block's model and the link
  # fails (seen once, in R19's run of the top). The top is built with
  # one job.
  threads=1
fi

table=$work/chains.txt
awk -v instances="$instances" -f tests/scan/chain_table.awk "${chain_files[@]}" \
  > $table 2> $work/chains.err || fail "chain file: $(head -n1 $work/chains.err)"
chains=$(wc -l < $table)

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Lint and style warnings of the kit's models and the netlists stop
# nothing, and specify blocks are ignored. The partitions of the top
# form a ring through their ports, which Verilator cannot order inside
# one evaluation, so UNOPTFLAT costs time only. Any other warning fails.
bench="tests/scan/scan_shift_checker.sv tests/scan/$bench_top.sv"
start=$SECONDS
timeout $build_limit verilator --binary --timing ${hierarchy:+--hierarchical} \
  -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -fno-dfg \
  -j $threads --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir $work/obj --top-module $bench_top -o simulation \
  $hierarchy $bench "${sources[@]}" "${models[@]}" > $work/build.log 2>&1
status=$?
build_seconds=$((SECONDS - start))
if [ $status -eq 124 ]; then
  fail "$level build timed out after $build_limit s"
fi
if [ $status -ne 0 ] || [ ! -x $work/obj/simulation ]; then
  fail "$level build failed: $(grep -m1 -E '%(Error|Warning)' $work/build.log || tail -n1 $work/build.log)"
fi

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

log=$work/simulation.log
start=$SECONDS
timeout $run_limit $work/obj/simulation +chains=$table +verilator+seed+1 +verilator+rand+reset+2 \
  > $log 2>&1
status=$?
run_seconds=$((SECONDS - start))
if [ $status -eq 124 ]; then
  fail "$level simulation timed out after $run_limit s"
fi
if [ $status -ne 0 ]; then
  fail "$level simulation exit status $status, see $log"
fi

# Every line of the log must be the bench's or Verilator's report.
unread=$(grep -v -E '^SCAN (PASS|FAIL) |^- ' $log)
[ -z "$unread" ] || fail "$level unexpected simulation output: $(head -n1 <<< "$unread")"
grep -q -E '^SCAN (ERROR|PASS|FAIL)' $log || fail "$level bench ended without a verdict, see $log"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

sed -n 's/^SCAN \(PASS\|FAIL\) chain /\1 chain /p' $log
passed=$(grep -c '^SCAN PASS chain ' $log)
failed=$(grep -c '^SCAN FAIL chain ' $log)
summary=$(grep -E '^SCAN (PASS|FAIL) [0-9]' $log | tail -n1)
times="(build $build_seconds s, run $run_seconds s)"

if [ $((passed + failed)) -ne $chains ] || [ -z "$summary" ]; then
  echo "FAIL $level reported $((passed + failed)) of $chains chains, see $log"
  failed=$((chains - passed))
elif [[ $summary == "SCAN PASS "* ]] && [ $failed -eq 0 ]; then
  echo "PASS $level ${summary#SCAN PASS } $times"
else
  echo "FAIL $level ${summary#SCAN FAIL } $times"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $chains ]
