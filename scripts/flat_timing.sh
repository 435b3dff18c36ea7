#!/bin/bash
# Flat timing across the hierarchy. Usage: flat_timing.sh NIBBLE_OUT CORE_OUT, or flat_timing.sh --db NIBBLE_ODB CORE_ODB
set -u

fail() {
  echo "CHECK FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FLAT_BUILD:-$root/build/flat}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TMPDIR=${TMPDIR:-/tmp}
[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: flat_timing.sh NIBBLE_OUT CORE_OUT, or flat_timing.sh --db NIBBLE_ODB CORE_ODB"
for tool in sta openroad sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $work

# views of each level
# A whole sign-off run leaves them in its output folder. Otherwise they are
# written from the routed databases.
if [ "$1" = --db ]; then
  [ $# -eq 3 ] || fail "--db needs the partition's and the top's database"
  nibble=$work/views/ldb_nibble
  core=$work/views/ldb_core
  for level in ldb_nibble:$2 ldb_core:$3; do
    name=${level%%:*}
    database=${level#*:}
    [ -r $database ] || fail "cannot read $database"
    rm -rf $work/views/$name
    FLAT_EXPORT_DB=$database FLAT_EXPORT_OUT=$work/views/$name openroad -exit -no_init -threads 4 \
      $root/scripts/flat_timing.tcl > $work/export_$name.log 2>&1 || fail "no views of $name, see $work/export_$name.log"
  done
else
  nibble=$1
  core=$2
fi
for folder in $nibble $core; do
  [ -d $folder ] || fail "no folder $folder"
done

# clock gates of the kit
# The fall arc of ICGx* is conditional on (ENA) + (!ENA * SE). When case
# analysis makes that condition true, the timer drops the plain arc and no
# rising edge passes the gate, so the condition is removed in a copy.
liberty=$work/liberty
mkdir -p $liberty
for file in $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_{SS,FF}_nldm_2*.lib; do
  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $file > $liberty/$(basename $file)
done

# one session a mode and corner
status=0
summary=$work/summary.txt
: > $summary
rm -rf $work/reports
for mode in func shift; do
  for corner in SS FF; do
    log=$work/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_NIBBLE=$nibble FLAT_CORE=$core FLAT_LIBERTY=$liberty \
      FLAT_REPORTS=$work/reports sta -no_splash -threads 4 -exit $root/scripts/flat_timing.tcl > $log 2>&1
    [ $? -eq 0 ] || status=1
    grep -h "^FLAT \|^LEG \|^CHECK " $log >> $summary || { echo "CHECK FAIL: ${mode}_$corner: no result, see $log" >> $summary; status=1; }
  done
done

# results in ps
grep "^FLAT " $summary | awk 'NR == 1 { printf "%-6s %-6s %10s %14s %10s %14s %12s %14s\n", "mode", "corner",
  "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unannotated", "unconstrained" }
  { printf "%-6s %-6s %10s %14s %10s %14s %12s %14s\n", $2, $3, $5, $7, $9, $11, $13, $15 }'
grep "^LEG " $summary | cut -c5-
grep "^CHECK FAIL" $summary
if [ $status -ne 0 ]; then
  echo "CHECK FAIL: flat timing, see $summary and $work/reports"
  exit 1
fi
echo "CHECK PASS: flat timing in both modes at SS and FF"
