# Netlist and scan flop count by clock port of a placed database
# Environment: SCAN_ODB, SCAN_NETLIST, SCAN_COUNTS

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} {
      return none
    }
    set net [$term getNet]
  }
  return none
}

set counts [open $::env(SCAN_COUNTS) w]
set by_clock {}
set partitions 0
set lockups 0
set plain 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "ldb_nibble"} {
    incr partitions
  } elseif {[string match DLL* $cell] && [string match scan_lockup_* [$inst getName]]} {
    incr lockups
  } elseif {[string match SDF* $cell]} {
    dict incr by_clock [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFF* $cell]} {
    incr plain
  }
}
dict for {clock count} $by_clock {
  puts $counts "flops $clock $count"
}
puts $counts "partitions $partitions"
puts $counts "lockups $lockups"
puts $counts "plain $plain"
close $counts
