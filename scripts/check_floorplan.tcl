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
             ctl_* west sts_* west clk west rst_n west scan_* west}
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
    report $keepout "$pattern has a placement keep-out in front of its pins"
    set y_[string range $orient 0 0] [$box yMin]
  }
  if {[info exists y_M] && [info exists y_R]} {
    report [expr {$y_M < $y_R}] "host map below the DRAM map"
  }
}

if {$failures > 0} {
  puts "CHECK FAIL: $level floorplan, $failures failed"
  exit 1
}
puts "CHECK PASS: $level floorplan"
