#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh                  Four-state reset check in Icarus
# ------------------------------------------------------------------

# Run from the project's root: tests/fourstate/run.sh [rtl] [gates]
set -u -o pipefail

work=build/fourstate
bench=tests/fourstate/vrc_fourstate_tb.sv
time_limit=300
passed=0
failed=0

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(rtl gates)
fi

mkdir -p $work
rm -f $work/*.log $work/*.vvp

verdict() {
  printf '%s %-6s %s\n' "$1" "$2" "$3"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# ------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------

kit=${FLOW_HOME:-}/platforms/asap7/verilog
cell_files=$(printf "$kit/stdcell/asap7sc7p5t_%s_RVT_TT_*.v " AO INVBUF OA SIMPLE SEQ)
ram_files="$kit/fakeram7_256x32.v $kit/fakeram_256x64.v"
cells=$work/asap7_cells.v
rams=$work/asap7_rams.v
models_error=""

for file in $cell_files $ram_files; do
  if [ ! -f "$file" ]; then
    models_error="missing kit model $file"
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  models_error="FLOW_HOME is not set"
fi

# The netlists use LVT and SLVT cells, which share the RVT models'
# functions. Icarus rejects ifnone on an edge-sensitive path, and every
# path has zero delay, so those lines are dropped. Flop outputs get
# 10 ps, so that a zero-delay clock gate never races the data.
if [ -z "$models_error" ]; then
  : > $cells
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e '/ifnone/d' \
        -e 's/^\tbuf (\(QN\?\), /\tbuf #(0.01) (\1, /' \
        $cell_files >> $cells || models_error="cannot write $cells"
  done
fi

# Icarus rejects the RAMs' *> path as well. The kit's write ORs the data
# into the old word, so it becomes a plain write. Each RAM reports its
# chip and write enables to the bench in the middle of every core cycle.
if [ -z "$models_error" ]; then
  sed -e '/posedge clk \*> rd_out/d' \
      -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
      -e 's/^endmodule/`include "vrc_fourstate_ram.vh"\nendmodule/' \
      $ram_files > $rams || models_error="cannot write $rams"
fi
if [ -z "$models_error" ] && [ "$(grep -c 'vrc_fourstate_ram.vh' $rams)" != 2 ]; then
  models_error="the RAM models' end was not found"
fi

# ------------------------------------------------------------------
# One level
# ------------------------------------------------------------------

# Usage: run_level LEVEL SOURCE...
run_level() {
  local level=$1
  shift
  local image=$work/$level.vvp
  local compile_log=$work/$level.compile.log
  local log=$work/$level.log

  local start=$SECONDS
  timeout $time_limit iverilog -g2012 -I tests/fourstate -o $image -s vrc_fourstate_tb $bench "$@" \
    $cells $rams > $compile_log 2>&1
  local status=$?
  local compile_seconds=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    verdict FAIL $level "compile timed out after $time_limit s"
    return
  fi
  if [ $status -ne 0 ] || [ ! -f $image ]; then
    verdict FAIL $level "compile error: $(grep -m1 -i error $compile_log || tail -n1 $compile_log)"
    return
  fi

  # Icarus makes an always_* block with a constant part-select sensitive
  # to the whole vector. That costs time only, so the note is accepted.
  local other
  other=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" $compile_log)
  if [ -n "$other" ]; then
    verdict FAIL $level "unexpected compiler output: $(head -n1 <<< "$other")"
    return
  fi

  start=$SECONDS
  timeout $time_limit vvp -n $image > $log 2>&1
  status=$?
  local run_seconds=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    verdict FAIL $level "simulation timed out after $time_limit s"
    return
  fi
  if [ $status -ne 0 ]; then
    verdict FAIL $level "simulation exit status $status, see $log"
    return
  fi

  # Every line of the log must be one of the bench's or Icarus's finish.
  local unread
  unread=$(grep -v -E '^FOURSTATE (ERROR|checks|PASS$|FAIL)|: \$finish called at ' $log)
  if [ -n "$unread" ]; then
    verdict FAIL $level "unexpected simulation output: $(head -n1 <<< "$unread")"
    return
  fi

  local checked last
  checked=$(sed -n 's/^FOURSTATE checks //p' $log)
  last=$(grep '^FOURSTATE' $log | tail -n1)
  local times="(compile $compile_seconds s, run $run_seconds s)"
  if [ "$last" = "FOURSTATE PASS" ] && [ -n "$checked" ]; then
    verdict PASS $level "no unknown control output in $checked $times"
  elif [[ $last == "FOURSTATE FAIL "* ]]; then
    grep '^FOURSTATE ERROR' $log | sed 's/^FOURSTATE ERROR /  /'
    verdict FAIL $level "${last#FOURSTATE FAIL } $times"
  else
    verdict FAIL $level "bench ended without a verdict, see $log"
  fi
}

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

rtl_files="rtl/common/*.sv rtl/pipe/*.sv rtl/top/*.sv"
netlists="build/vrc/1_synth.v build/vrc_pipe/1_synth.v"

for level in "${levels[@]}"; do
  case $level in
    rtl)
      if [ -n "$models_error" ]; then
        verdict FAIL rtl "$models_error"
      else
        run_level rtl $rtl_files
      fi
      ;;

    gates)
      missing_netlists=""
      for netlist in $netlists; do
        if [ ! -f $netlist ]; then
          missing_netlists="$missing_netlists $netlist"
        fi
      done
      if [ -n "$missing_netlists" ]; then
        verdict FAIL gates "missing netlist$missing_netlists"
        continue
      fi
      if [ -n "$models_error" ]; then
        verdict FAIL gates "$models_error"
        continue
      fi

      # Every cell that the netlists instantiate needs a model.
      missing_cells=$(comm -23 \
        <(awk '$NF == "(" && $1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 != "module" { print $1 }' $netlists | sort -u) \
        <(sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' $netlists $cells $rams | sort -u))
      if [ -n "$missing_cells" ]; then
        verdict FAIL gates "no model for cell $(paste -sd ' ' <<< "$missing_cells")"
        continue
      fi

      run_level gates $netlists
      ;;

    *)
      verdict FAIL "$level" "unknown level (rtl or gates)"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
