# Spare cells of a placed level. Usage: SPARE_DB=<.odb> [SPARE_RADIUS=20] [SPARE_AREA_PCT=3]
# openroad -exit -no_init check_spares.tcl

proc finish {ok message} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}]: $message"
  exit [expr {$ok ? 0 : 1}]
}

if {![info exists ::env(SPARE_DB)] || ![file readable $::env(SPARE_DB)]} {
  finish 0 "SPARE_DB is not set or not readable"
}
set radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 20.0}]
set area_limit [expr {[info exists ::env(SPARE_AREA_PCT)] ? $::env(SPARE_AREA_PCT) : 3.0}]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set failures 0

proc report {ok what} {
  global failures
  puts [format "  %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driven_by_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A member is free while its data inputs are still held by a tie cell. The
# flops' clock, scan enable and scan input are wired in every group, and so
# is the mux's inverted select.
proc is_free {role inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI} || ($role eq "mux_ao22" && $pin eq "A2")} {
      continue
    }
    if {![driven_by_tie [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# the masters that a complete group holds
set roles {
  flop_0 SDFHx1 flop_1 SDFHx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1
  mux_inv INVx1 mux_ao22 AO22x1 buf BUFx2 tie TIELOx1
}

set spare_area 0.0
set cell_area 0.0
set groups {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_[a-z]+_[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [list $role $inst]
  } else {
    lappend logic $inst
  }
}

# complete groups and their centres
set complete {}
set by_site {}
dict for {group members} $groups {
  set found {}
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member role inst
    if {[dict exists $roles $role] && [string match "[dict get $roles $role]_ASAP7_75t_*" [[$inst getMaster] getName]] &&
        [is_free $role $inst]} {
      dict set found $role 1
    }
    lassign [centre $inst] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  regexp {^spare_([a-z]+)_} $group -> site
  dict incr by_site $site 0
  if {[dict size $found] == [dict size $roles]} {
    dict incr by_site $site
    if {$site eq "grid"} {
      lappend complete [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
  }
}
dict for {site count} $by_site {
  puts "  $site: $count complete groups of [llength [lsearch -all -glob [dict keys $groups] spare_${site}_*]]"
}

set share [expr {100.0 * $spare_area / max($cell_area, 1e-9)}]
report [expr {$share <= $area_limit}] \
  [format "spare area %.1f um2 of %.1f um2 of cells (%.2f%%, at most %.1f%%)" $spare_area $cell_area $share $area_limit]

# Distance counts from each logic cell's centre to the centre of the nearest
# complete grid group. Clusters for a known fix are left out, so the grid
# stays complete when the fix uses them.
set worst 0.0
set worst_cell ""
set far 0
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest 1e9
  foreach point $complete {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $radius} {
    incr far
  }
}
report [expr {$far == 0 && [llength $complete] > 0}] \
  [format "%d logic cells, %d beyond %.0f um of a complete grid group; farthest %.1f um (%s)" \
    [llength $logic] $far $radius $worst $worst_cell]

finish [expr {$failures == 0}] "spares of [$block getName], $failures failed"
