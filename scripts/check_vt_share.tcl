# SLVT share of the standard cells. Usage: VT_DESIGN=<.odb or .v> [VT_LIMIT=25] openroad -exit -no_init check_vt_share.tcl

proc finish {ok message} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}]: $message"
  exit [expr {$ok ? 0 : 1}]
}

if {![info exists ::env(VT_DESIGN)]} {
  finish 0 "VT_DESIGN is not set"
}
set design $::env(VT_DESIGN)
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 25.0}]
if {![file readable $design]} {
  finish 0 "cannot read $design"
}

# cell masters, from the database or from the instance lines of a netlist
set masters {}
if {[string match *.v $design]} {
  set netlist [open $design]
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $netlist
} else {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
}

# Taps, fill and decaps carry no logic and stay out of the count.
array set cells {SL 0 L 0 R 0}
set physical 0
set other 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    incr cells($vt)
  } else {
    incr other
  }
}
set total [expr {$cells(SL) + $cells(L) + $cells(R)}]
if {$total == 0} {
  finish 0 "no standard cells found in $design"
}

puts "[file tail $design]: $total standard cells, $physical taps, fill and decaps left out, $other other instances"
foreach {vt name} {SL SLVT L LVT R RVT} {
  puts [format "  %-5s %7d  %5.1f%%" $name $cells($vt) [expr {100.0 * $cells($vt) / $total}]]
}

set share [expr {100.0 * $cells(SL) / $total}]
if {$share > $limit} {
  finish 0 [format "SLVT share %.2f%% is above %.1f%%" $share $limit]
}
finish 1 [format "SLVT share %.2f%% is at most %.1f%%" $share $limit]
