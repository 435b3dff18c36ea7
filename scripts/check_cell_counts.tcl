# Placed cell counts against the estimates. Usage: CELLS_NIBBLE_DB=<.odb> CELLS_CORE_DB=<.odb>
# [CELLS_MARGIN=1.5] openroad -exit -no_init check_cell_counts.tcl

proc finish {ok message} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}]: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {CELLS_NIBBLE_DB CELLS_CORE_DB} {
  if {![info exists ::env($name)]} {
    finish 0 "$name is not set"
  }
  if {![file readable $::env($name)]} {
    finish 0 "cannot read $::env($name)"
  }
}
set margin [expr {[info exists ::env(CELLS_MARGIN)] ? $::env(CELLS_MARGIN) : 1.5}]

# standard cells with and without taps, and the partitions placed, of one database
# Fill and decaps are left out.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set taps 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "ldb_nibble"} {
      incr partitions
    } elseif {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    } elseif {[string match TAPCELL* $name]} {
      incr taps
    } elseif {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
      incr cells
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $taps $partitions]
}

lassign [count_cells $::env(CELLS_NIBBLE_DB)] nibble_cells nibble_taps -
lassign [count_cells $::env(CELLS_CORE_DB)] core_cells core_taps partitions
if {$nibble_cells == 0 || $core_cells == 0} {
  finish 0 "no placed standard cells found"
}
if {$partitions != 6} {
  finish 0 "the top holds $partitions partitions, not 6"
}

set rows [list \
  [list "partition" $nibble_cells [expr {$nibble_cells + $nibble_taps}] 20000] \
  [list "top's own" $core_cells [expr {$core_cells + $core_taps}] 12000] \
  [list "all" [expr {6 * $nibble_cells + $core_cells}] [expr {6 * ($nibble_cells + $nibble_taps) + $core_cells + $core_taps}] 132000]]

puts [format "%-10s %9s %9s %9s %7s" "" "cells" "and taps" "estimate" "ratio"]
set over {}
foreach row $rows {
  lassign $row name cells with_taps estimate
  set ratio [expr {double($cells) / $estimate}]
  set note [expr {$cells <= $estimate ? "below the estimate" : "above the estimate"}]
  puts [format "%-10s %9d %9d %9d %7.2f  %s" $name $cells $with_taps $estimate $ratio $note]
  if {$ratio > $margin} {
    lappend over $name
  }
}

if {[llength $over]} {
  finish 0 "more than $margin times the estimate: [join $over {, }]"
}
finish 1 "every count is within $margin times its estimate"
