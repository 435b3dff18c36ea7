# Cell count, area and threshold-voltage mix of a database

# Usage: openroad -exit -no_init cell_report.tcl, with LDB_DB set to the .odb.
# Fails when SLVT cells are more than 25% of the standard cells, our own
# limit on leakage.
read_db $::env(LDB_DB)
set block [ord::get_db_block]

set cells 0
set area 0.0
set flops 0
set physical 0
set macros 0
set macro_area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr by_vt($vt)
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set slvt_share [expr {100.0 * $by_vt(SL) / max($cells, 1)}]

puts [format "cells %d, area %.1f um2, registers and latches %d, taps and fill %d" $cells $area $flops $physical]
puts [format "macros %d, %.1f um2; core %.1f um2, free %.1f um2, utilization %.1f%%" \
  $macros $macro_area $core_area $free_area [expr {100.0 * $area / $free_area}]]
puts [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" $by_vt(L) $by_vt(R) $by_vt(SL) $slvt_share]

if {$slvt_share > 25.0} {
  puts "FAIL: SLVT share [format %.1f $slvt_share]% is over 25%"
  exit 1
}
