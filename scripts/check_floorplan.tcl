# Floorplan and scan targets of a placed level, read from its database and flow settings.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with FP_LEVEL (ldb_nibble or
# ldb_core), FP_ODB (placed database) and FP_CONFIG (the level's ORFS config.mk) in the environment.

foreach name {FP_LEVEL FP_ODB FP_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "CHECK FAIL: $name is not set"
    exit 1
  }
}
set level $::env(FP_LEVEL)
set failures 0

proc report {ok what} {
  global failures
  if {$ok} {
    puts "  ok    $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

foreach path [list $::env(FP_ODB) $::env(FP_CONFIG)] {
  if {![file readable $path]} {
    puts "CHECK FAIL: cannot read $path"
    exit 1
  }
}
read_db $::env(FP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization over the core less the macros
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  set cell [$master getName]
  if {[string match DFF* $cell] || [string match SDF* $cell]} {
    incr flops
    if {![string match SDF* $cell]} {
      lappend plain_flops [$inst getName]
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "%s: core %.1f x %.1f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $level [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area $utilization]

if {$level eq "ldb_nibble"} {
  set util_low 45.0
  set util_high 57.0
  set top_layer M5
  set aspect [expr {double([$core dy]) / [$core dx]}]
  report [expr {$aspect > 1.7 && $aspect < 2.3}] [format "core aspect 1:%.2f is about 1:2" $aspect]
} else {
  set util_low 0.0
  set util_high 100.0
  set top_layer M7
}
report [expr {$utilization >= $util_low && $utilization <= $util_high}] \
  [format "utilization %.1f%% within %.0f to %.0f%%" $utilization $util_low $util_high]

# every register a scan flop
report [expr {$flops > 0 && [llength $plain_flops] == 0}] \
  "all $flops flip-flops are scan flops ([llength $plain_flops] plain, e.g. [lrange $plain_flops 0 2])"

# routing layers from the flow settings
set text [read [open $::env(FP_CONFIG)]]
set layer_setting ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer_setting
report [expr {$layer_setting eq $top_layer}] "MAX_ROUTING_LAYER is $top_layer (set: '$layer_setting')"

# pin sides by interface prefix
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  return $edges
}
if {$level eq "ldb_nibble"} {
  set sides {hphy_* south hstb_* south dqs_clk south dphy_* north dstb_* north mdqs_clk north
             ctl_* west clk west rst_n west scan_* west}
} else {
  set sides {bcom_* west clk west rst_n west scan_* west hphy_* south hstb_* south dqs_clk_* south
             dphy_* north dstb_* north mdqs_clk_* north}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  if {$want ni [pin_edge $bterm]} {
    lappend misplaced "$name ([pin_edge $bterm], wants $want)"
  }
}
report [expr {[llength $unplaced] == 0}] "every signal pin placed ([llength $unplaced] not: [lrange $unplaced 0 3])"
report [expr {[llength $misplaced] == 0}] "pins on their edges ([llength $misplaced] not: [lrange $misplaced 0 3])"

# eye-map macros against the east edge, pin fields facing each other, keep-outs in front
if {$level eq "ldb_nibble"} {
  set maps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend maps $inst
    }
  }
  report [expr {[llength $maps] == 2}] "two eye-map macros ([llength $maps] found)"
  foreach {pattern orient} {*u_host_eye_map*u_ram MX *u_dram_eye_map*u_ram R0} {
    set inst ""
    foreach candidate $maps {
      if {[string match $pattern [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      report 0 "macro $pattern present"
      continue
    }
    set box [$inst getBBox]
    report [expr {[$inst getOrient] eq $orient}] "$pattern orientation [$inst getOrient] is $orient"
    report [expr {abs([$box xMax] - [$core xMax]) <= 2 * $dbu}] "$pattern against the east core edge"
    set keepout 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMax] >= [$box xMin] - $dbu && [$area xMin] < [$box xMin] \
          && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        set keepout 1
      }
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL" && $halo ne ""} {
      set keepout 1
    }

    # rows cut back in front of the pin field count as a keep-out too
    set gap [expr {[$box xMin] - [$core xMin]}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] && [$area xMin] < [$box xMin]} {
        set gap [expr {min($gap, [$box xMin] - [$area xMax])}]
      }
    }
    if {$gap >= 2 * $dbu} {
      set keepout 1
    }
    report $keepout [format "%s has a placement keep-out in front of its pins (rows end %.2f um short)" \
      $pattern [expr {double($gap) / $dbu}]]
    set y_[string range $orient 0 0] [$box yMin]
  }
  if {[info exists y_M] && [info exists y_R]} {
    report [expr {$y_M < $y_R}] "host map below the DRAM map"
  }
}

# every supply pin on a supply net
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report [expr {[llength $unpowered] == 0}] "every supply pin on a supply net ([llength $unpowered] not: [lrange $unpowered 0 2])"

# macros placed, inside the core and apart
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}
set illegal {}
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend illegal "[$inst getName] unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $blocks {
    if {$other ne $inst} {
      set area [$other getBBox]
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
report [expr {[llength $blocks] > 0 && [llength $illegal] == 0}] \
  "[llength $blocks] macros placed inside the core without overlap ([lrange $illegal 0 2])"

# channels of the partition row, at most 10 um
# The first channel is counted from the east edge of the top's 20 um column.
if {$level eq "ldb_core"} {
  set row [lsort -integer -index 0 [lmap inst $blocks {
    if {![string match u_nibble_* [$inst getName]]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$inst getName]
  }]]
  report [expr {[llength $row] == 6}] "six partitions in the row ([llength $row] found)"
  set west_edge [expr {[$core xMin] + 20 * $dbu}]
  set widest 0
  set channels {}
  foreach partition $row {
    lassign $partition west east name
    set channel [expr {$west - $west_edge}]
    lappend channels [format "%s %.3f" $name [expr {double($channel) / $dbu}]]
    set widest [expr {max($widest, $channel)}]
    report [expr {$channel > 0 && $channel <= 10 * $dbu}] \
      [format "channel west of %s is %.3f um, at most 10 um" $name [expr {double($channel) / $dbu}]]
    set west_edge $east
  }
  puts [format "%s: channels %s, widest %.3f um" $level [join $channels ", "] [expr {double($widest) / $dbu}]]
}

# scan chains, traced back from each scan_out through its flops
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  set index [string trim [string range $name 8 end] {[]}]
  set net [$bterm getNet]
  set length 0
  set segments {}
  set clocks {}
  set lockups 0
  set reached ""
  for {set steps 0} {$steps < 100000 && $net ne "NULL"} {incr steps} {
    set port ""
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} {
        set port [$candidate getName]
      }
    }
    if {$port ne ""} {
      set reached $port
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
      incr length
      dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $cell]} {
      incr lockups
      if {[dict size $clocks] > 0} {
        lappend segments [dict keys $clocks]
      }
      set clocks {}
      set net [[$inst findITerm D] getNet]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      if {[dict size $clocks] > 0} {
        lappend segments [dict keys $clocks]
      }
      set clocks {}
      lappend segments [list "[$inst getName]"]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[dict size $clocks] > 0} {
    lappend segments [dict keys $clocks]
  }
  set chained [expr {$chained + $length}]
  set mixed [lsearch -all -inline -regexp $segments {\s}]

  # At the top, chains 1 and 2 hold no flop of the top's own and pass only
  # through the partitions, which end each chain in a lockup latch of their
  # own.
  set partitions [llength [lsearch -all -inline -glob $segments u_*]]
  set through_partitions [expr {$length == 0 && $partitions > 0 && $partitions == [llength $segments]}]
  report [expr {$reached eq "scan_in\[$index\]" && ($length > 0 || $through_partitions)}] \
    "chain $index runs from $reached to $name through $length flops and $partitions partitions"
  report [expr {[llength $mixed] == 0 && ($lockups > 0 || $through_partitions)}] \
    "chain $index keeps one clock between lockup latches ($lockups latches, segments [lrange $segments 0 3])"
}
report [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"

if {$failures > 0} {
  puts "CHECK FAIL: $level floorplan, $failures failed"
  exit 1
}
puts "CHECK PASS: $level floorplan"
