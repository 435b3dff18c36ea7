#!/bin/sh
# Checks of every landing: sign-off's lock, design, bench, coverage and mutants at both
# levels, directed bench runs, the partition through placement with its floorplan
# targets, and the early sign-off of both levels' constraints.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=""

step() {
  name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 2 "$out/$name.log"
  else
    tail -n 25 "$out/$name.log"
    echo "== $name FAILED"
    failed="$failed $name"
  fi
}

# a run that must fail
step_fails() {
  name=$1
  shift
  echo "== $name (must fail): $*"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 25 "$out/$name.log"
    echo "== $name PASSED on a bad input"
    failed="$failed $name"
  else
    tail -n 2 "$out/$name.log"
  fi
}

for tool in signoff openroad yosys verilator iverilog; do
  if ! command -v $tool > /dev/null; then
    echo "== $tool is not installed"
    exit 1
  fi
done

# function checks of both levels, beside the flow
for level in ldb_nibble ldb_core; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-$level" -j 4 \
    > "$out/function-$level.log" 2>&1 &
  eval "function_$level=$!"
done

step synth-nibble make synth-nibble NUM_CORES=4
step place-nibble make place-nibble NUM_CORES=4
placed=build/flow/results/asap7/ldb_nibble/base/3_place.odb
step floorplan-nibble env FP_LEVEL=ldb_nibble FP_ODB=$placed FP_CONFIG=flow/ldb_nibble/config.mk \
  openroad -exit -no_init scripts/check_floorplan.tcl
step bad-floorplan-case env BAD_IN=$placed BAD_OUT=$out/floorplan_bad.odb \
  openroad -exit -no_init tests/cases/floorplan_bad.tcl
step_fails floorplan-bad env FP_LEVEL=ldb_nibble FP_ODB=$out/floorplan_bad.odb FP_CONFIG=flow/ldb_nibble/config.mk \
  openroad -exit -no_init scripts/check_floorplan.tcl
step early-nibble signoff run signoff/ldb_nibble.toml --early $placed --out "$out/early-ldb_nibble" -j 4
step netlist-core scripts/core_netlist.sh "$out/ldb_core_early.v"
step early-core signoff run signoff/ldb_core.toml --early "$out/ldb_core_early.v" --out "$out/early-ldb_core" -j 4

# Directed runs beyond sign-off's twelve, in a bench build that binds the Gray
# pointer check into every retiming FIFO. A run passes when its last line,
# before the simulator's own report, is BENCH PASS.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench_sources="rtl/ldb_pkg.sv $(ls rtl/*.sv | grep -v ldb_pkg.sv) models/fakeram7_64x256.sv
  tests/scan/asap7_seq_cells.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  model/ldb_model.sv tb/ldb_bench_pkg.sv tb/ldb_strobe_phy.sv tb/ldb_core_tb.sv tb/ldb_gray_pointer_check.sv"

bench_build() {
  dir=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ldb_core_tb --Mdir "$out/$dir" -o ldb_core_tb $bench_sources "$@"
}

bench_run() {
  dir=$1
  shift
  "$out/$dir/ldb_core_tb" "$@" +period_ns=0.833 | awk '{ print } !/^- / { last = $0 } END { exit (last != "BENCH PASS") }'
}

step bench-build bench_build bench
for run in stream_end late_restart reset_strobe train_drop train_restart pattern_restart pattern_start pattern_seed sweep_end; do
  step bench-$run bench_run bench +test=$run
done

# power-up from random register values, with the strobes idle through reset
step bench-build-random bench_build bench-random --x-initial unique
for seed in 1 2; do
  step bench-power-up-$seed bench_run bench-random +test=reset_strobe +verilator+rand+reset+2 +verilator+seed+$seed
done

for level in ldb_nibble ldb_core; do
  eval "pid=\$function_$level"
  echo "== function-$level"
  if wait "$pid"; then
    tail -n 1 "$out/function-$level.log"
  else
    tail -n 25 "$out/function-$level.log"
    echo "== function-$level FAILED"
    failed="$failed function-$level"
  fi
done

if [ -n "$failed" ]; then
  echo "CI FAIL:$failed"
  exit 1
fi
echo "CI PASS"
