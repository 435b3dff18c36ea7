#!/bin/bash
# Four-state reset simulation of ldb_core (Icarus). Usage: check_reset_x.sh [--skip-reset]
set -u

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_BUILD:-$root/build/checks}/reset
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

run_args=""
case "${1:-}" in
  "") ;;
  --skip-reset) run_args="+skip_reset" ;;
  *) fail "unknown option $1" ;;
esac

for tool in iverilog vvp awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# so every clock gate gives X. Version 13 drives them.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found $(command -v iverilog) version ${version:-unknown}"
sources="$root/rtl/ldb_pkg.sv $(ls $root/rtl/*.sv | grep -v /ldb_pkg.sv) $root/models/fakeram7_64x256.sv"
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
bench=$root/tests/reset/ldb_core_reset_tb.sv
for file in $sources $models $bench; do
  [ -r $file ] || fail "cannot read $file"
done
mkdir -p $work

# clock gates of the elaborated design
# Icarus keeps every scope with its parent in the compiled file, so the
# hierarchical name of each ldb_clock_gate is rebuilt from there.
iverilog -g2012 -o $work/design.vvp -s ldb_core $sources $models > $work/design.log 2>&1 \
  || fail "design does not compile, see $work/design.log"
awk '
  $2 == ".scope" {
    name[$1] = $4
    gsub(/[",]/, "", name[$1])
    type = $5
    gsub(/[",]/, "", type)
    parent[$1] = ($NF ~ /^S_/) ? $NF : ""
    sub(/;$/, "", parent[$1])
    if ($3 == "module," && type == "ldb_clock_gate") gates[$1] = 1
  }
  END {
    count = 0
    for (gate in gates) {
      path = ""
      for (scope = gate; parent[scope] != ""; scope = parent[scope]) path = name[scope] "." path
      paths[count++] = "dut." path "enable"
    }
    printf "localparam int CLOCK_GATES = %d;\n\n", count
    print "task automatic hold_clock_gates;"
    for (i = 0; i < count; i++) print "  force " paths[i] " = 1'\''b0;"
    print "endtask\n"
    print "task automatic free_clock_gates;"
    for (i = 0; i < count; i++) print "  release " paths[i] ";"
    print "endtask"
  }
' $work/design.vvp > $work/clock_gates.svh
grep -q "force dut" $work/clock_gates.svh || fail "no ldb_clock_gate found in the design"

# bench
iverilog -g2012 -I $work -o $work/reset_tb.vvp -s ldb_core_reset_tb $bench $sources $models > $work/bench.log 2>&1 \
  || fail "bench does not compile, see $work/bench.log"
vvp -n $work/reset_tb.vvp $run_args > $work/run.log 2>&1
grep -v "\$finish called" $work/run.log

if grep -q "^RESET PASS" $work/run.log; then
  echo "CHECK PASS: every ldb_core output is known and 0 from the third edge of reset through 64 idle cycles after it"
elif grep -q "^RESET FAIL" $work/run.log; then
  fail "$(grep '^RESET FAIL' $work/run.log | sed 's/^RESET FAIL: //')"
else
  fail "simulation ended without a result, see $work/run.log"
fi
