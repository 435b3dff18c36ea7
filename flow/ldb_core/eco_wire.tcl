# Slew on long wires of the routed top
# The ECO stage repairs slew by resizing drivers and buffering the nets that
# repair finds at fault at their driver. A load pin whose edge is slow from
# the wire's RC and not from its driver stays: on R17's top, 326.6 ps
# against 320 ps at SS at the input of
# ctl_repeater_1_u_nibble_5_ctl_train_vref_5_, 100 um from an INVx4 whose
# own edge is 123 ps. This stage takes the ECO stage's routed database and
# its extracted wires, puts a buffer halfway along the wire to each load pin
# over its limit, legalizes the buffer with every other cell held, routes
# the touched nets and times the result on new extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/5_5_wire.rpt w]
proc note {line} {
  utl::report $line
  puts $::summary $line
  flush $::summary
}

proc read_wires {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_propagated_clock [all_clocks]
read_wires $::env(RESULTS_DIR)/5_4_eco_after.spef
set ::clock_tree_built 1
set ::ldb_routed_wires 1
read_sdc $::env(LDB_SDC)
set_max_transition 90 [all_outputs]

proc timing_summary {label} {
  note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_summary "ECO stage's wires"

# The pins over their limit, from the report; a line that does not parse,
# or a count that differs from the timer's, stops the stage.
proc slew_violators {} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins $pin $limit
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return [lsort -unique -stride 2 $pins]
}
set violators [slew_violators]
if {[llength $violators] / 2 != [sta::max_slew_violation_count]} {
  error "slew report lists [expr {[llength $violators] / 2}] pins, the timer counts [sta::max_slew_violation_count]"
}

remove_fillers
global_route -start_incremental
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set added 0

# A wire whose halfway point lies over a partition cannot take a buffer
# there: on R25's top the buffer for the input of
# ctl_repeater_2_u_nibble_2_ctl_cw_data_4_ was legalized into the channel
# beside its load, 75 um from the driver, and its own input stood at
# 168.9 ps at SS. That wire ran 150 um for a span of 75 um (38 um of M3 and
# 36 um of M5 in the channels besides 70 um of M6 over u_nibble_1), and a
# BUFx24 in place of the driving BUFx12f still gave 161.9 ps, so its
# resistance sets the edge. Such a net is routed again with its M6 and M7,
# the layers that cross the partitions, at 0.16 um, the next width that the
# kit's width table allows. On R25's top, twice the width on M2 to M7 met
# the slew limit but left 30 RECTONLY violations on M5 at the vias (that
# width is not in the table); the wide M6 and M7 routed clean and took four
# of the five pins below 160 ps, the fifth
# (ctl_repeater_2_u_nibble_3_ctl_train_start/A) to 165.7 ps. A BUFx24 as
# the driver of every such net took all five to 154 ps at most, but its
# input load put the column's driver of one of them at 176 ps and that
# repeater's input at 229 ps, so only a net whose load is still over its
# limit on the new wires gets a larger driver (below).
# The route stage made the rule for the ctl_ bus (flow/ldb_core/route_pre.tcl).
if {[$block findNonDefaultRule ldb_wide] eq "NULL"} {
  create_ndr -name ldb_wide -width {M6:M7 0.16}
}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
proc over_partition {x y} {
  foreach box $::partition_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set widened 0
foreach {pin_name limit} $violators {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    note "slew at $pin_name: not a cell pin, left"
    continue
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    note "slew at $pin_name: no driving cell, left"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok lx ly
  if {[over_partition [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr ldb_wide -net [$net getName]
      # The wire goes, and the load is connected again so that the
      # incremental global route takes the net up.
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $iterm disconnect
      $iterm connect $net
      incr widened
      note [format "slew at %s: halfway from %s over a partition, the net [$net getName] routed again with wide M6 and M7" \
        $pin_name [[$driver getInst] getName]]
    }
    continue
  }
  set index 0
  while {[$block findInst eco_wire_buffer_[incr index]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] eco_wire_buffer_$index]
  set inner [odb::dbNet_create $block eco_wire_buffer_${index}_net]
  $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $iterm connect $inner
  estimate_parasitics -placement
  read_wires $::env(RESULTS_DIR)/5_4_eco_after.spef
  set load [get_pins $pin_name]
  set input [get_pins eco_wire_buffer_$index/A]
  set chosen ""
  foreach cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set edge [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    set edge_in [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
    if {$edge <= $limit - 20.0 && $edge_in <= $limit - 20.0} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $cells end]
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
  }
  incr added
  note [format "slew at %s: %s halfway from %s, edge %.1f ps at the pin, %.1f ps at the buffer" $pin_name $chosen \
    [[$driver getInst] getName] \
    [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}] \
    [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]]
}
note "$added buffers added on long wires, $widened nets widened"
timing_summary "with the buffers on placement estimates"

# Only the new buffers and the resized drivers move in legalizing.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $places_before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_wire.rpt
if {$added + $widened > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_wire_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_wire.log \
    -droute_end_iter 10 -verbose 1
  note "[detailed_route_num_drvs] routing violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the stage left nets unrouted"
}

# Extraction on a copy, in a session of its own (flow/common/eco.tcl says why)
set copy $::env(RESULTS_DIR)/5_5_wire_extract.odb
set spef $::env(RESULTS_DIR)/5_5_wire.spef
write_db $copy
set script [open $::env(OBJECTS_DIR)/5_5_wire_extract.tcl w]
puts $script "read_db $copy
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/5_5_wire_extract.tcl \
  >& $::env(LOG_DIR)/5_5_wire_extract.log
file delete $copy
read_wires $spef
timing_summary "after the stage"

# Drivers of widened nets
# A widened net whose load is still over its limit gets the smallest of
# these drivers that takes both the load and the driver's own input 1 ps
# below their limits on the stage's wires; the driver's larger input pin
# loads the segment before it. The resized drivers and their nets are then
# routed again and the wires extracted once more.
set stronger {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
set still [slew_violators]
set candidates {}
foreach {pin_name limit} $still {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getNet] getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      lappend candidates $pin_name $limit [$other getInst]
    }
  }
}
if {[llength $candidates]} {
  remove_fillers
  global_route -start_incremental
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set resized 0
  foreach {pin_name limit driver_inst} $candidates {
    set original [[$driver_inst getMaster] getName]
    set load [get_pins $pin_name]
    set input [get_pins [$driver_inst getName]/A]
    set chosen ""
    foreach cell $stronger {
      $driver_inst swapMaster [[ord::get_db] findMaster $cell]
      set edge [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      set edge_in [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
      if {$edge <= $limit - 1.0 && $edge_in <= $limit - 1.0} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      $driver_inst swapMaster [[ord::get_db] findMaster $original]
      note "slew at $pin_name: no driver in {$stronger} meets it, [$driver_inst getName] stays $original"
      continue
    }
    incr resized
    note [format "slew at %s: driver %s from %s to %s, edge %.1f ps at the pin and %.1f ps at its input" \
      $pin_name [$driver_inst getName] $original $chosen $edge $edge_in]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $places_before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_wire_drivers.rpt
  # A cell tried and put back still leaves its nets to the router.
  set routed_again [expr {$resized > 0 || ![design_is_routed]}]
  if {$routed_again} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_wire_drivers_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_wire.log \
      -droute_end_iter 10 -verbose 1
    note "drivers: [detailed_route_num_drvs] routing violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "the stage left nets unrouted"
  }
  if {$routed_again} {
    write_db $copy
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/5_5_wire_extract.tcl \
      >& $::env(LOG_DIR)/5_5_wire_extract_drivers.log
    file delete $copy
    read_wires $spef
    timing_summary "after the drivers"
  }
}

# Late launching registers
# The column's leaves spread by some 50 ps around the registers' mean. A
# ctl_ path to the far partitions leaves little room for a launching
# register on a late leaf: on R27's top, ctl_mpr_rd into u_nibble_5 missed
# setup by 68.4 ps after the ECO stage, launched by
# u_cmd_pipe/ctl_mpr_rd[5] 52 ps after the mean and through two wire
# buffers that repair had put on at global routing. Each register that
# launches a path missing setup by more than the ECO stage's margin, and
# whose clock comes after the mean at SS, moves to the leaf within 20 um
# whose arrival at SS is earliest, if that gains at least 5 ps, its own
# worst setup path then gains, and the hold of the paths it launches and
# captures keeps the ECO stage's margin (no repair follows). A changed
# clock pin leaves both leaf nets without parasitics until the route, so
# the measure leaves out those two nets' wires.
source $::env(LDB_ROOT)/flow/common/clock_means.tcl
proc register_worst {inst side direction} {
  set clock [get_pins [$inst getName]/CLK]
  if {$direction eq "launched"} {
    set ends [find_timing_paths -from $clock -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay $side -group_path_count 1]
  }
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
set setup_margin [expr {[info exists ::env(LDB_ECO_SETUP_MARGIN)] ? $::env(LDB_ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(LDB_ECO_HOLD_MARGIN)] ? $::env(LDB_ECO_HOLD_MARGIN) : 6}]
lassign [register_mean] mean_slow mean_fast
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set output [$inst findITerm Y]
    lassign [arrivals_ps [get_pins [$inst getName]/Y]] slow fast
    lappend leaves [list $inst [$output getNet] $slow]
  }
}
set launchers {}
foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
  set start [get_property $end startpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [lsearch -exact $launchers $inst] >= 0} {
    continue
  }
  lassign [arrivals_ps [get_pins [$inst getName]/CLK]] slow fast
  if {$slow > $mean_slow} {
    lappend launchers $inst
  }
}
set moved 0
if {[llength $launchers]} {
  remove_fillers
  global_route -start_incremental
  foreach inst $launchers {
    set clock [$inst findITerm CLK]
    set old_net [$clock getNet]
    lassign [arrivals_ps [get_pins [$inst getName]/CLK]] old_slow old_fast
    set before [list [register_worst $inst max launched] [register_worst $inst min launched] \
      [register_worst $inst min captured]]
    lassign [$inst getLocation] x y
    set best ""
    set best_slow [expr {$old_slow - 5.0}]
    foreach leaf $leaves {
      lassign $leaf buffer net slow
      lassign [$buffer getLocation] leaf_x leaf_y
      if {$net eq $old_net || [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > 20.0} {
        continue
      }
      if {$slow < $best_slow} {
        set best_slow $slow
        set best $net
      }
    }
    if {$best eq ""} {
      note "late launcher [$inst getName]: [format %.1f $old_slow] ps at SS, no leaf within 20 um at least 5 ps earlier"
      continue
    }
    $clock disconnect
    $clock connect $best
    lassign [arrivals_ps [get_pins [$inst getName]/CLK]] new_slow new_fast
    set after [list [register_worst $inst max launched] [register_worst $inst min launched] \
      [register_worst $inst min captured]]
    if {[lindex $after 0] <= [lindex $before 0] || [lindex $after 1] < $hold_margin || [lindex $after 2] < $hold_margin} {
      $clock disconnect
      $clock connect $old_net
      note [format "late launcher %s: %.1f / %.1f ps at SS / FF, a leaf at %.1f / %.1f ps refused (setup launched %.1f to %.1f ps, hold launched %.1f, captured %.1f ps)" \
        [$inst getName] $old_slow $old_fast $new_slow $new_fast [lindex $before 0] [lindex $after 0] \
        [lindex $after 1] [lindex $after 2]]
      continue
    }
    incr moved
    note [format "late launcher %s: clock from %.1f / %.1f to %.1f / %.1f ps at SS / FF (%s), setup launched %.1f to %.1f ps, hold launched %.1f, captured %.1f ps, before the route" \
      [$inst getName] $old_slow $old_fast $new_slow $new_fast [$best getName] [lindex $before 0] [lindex $after 0] \
      [lindex $after 1] [lindex $after 2]]
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_wire_launchers.rpt
  # A cell tried and put back still leaves its nets to the router.
  set routed_again [expr {$moved > 0 || ![design_is_routed]}]
  if {$routed_again} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_wire_launchers_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_wire.log \
      -droute_end_iter 10 -verbose 1
    note "late launchers: [detailed_route_num_drvs] routing violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "the stage left nets unrouted"
  }
  if {$routed_again} {
    write_db $copy
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/5_5_wire_extract.tcl \
      >& $::env(LOG_DIR)/5_5_wire_extract_launchers.log
    file delete $copy
    read_wires $spef
    timing_summary "after the late launchers"
  }
}

# Partition clocks on the final wires
# The route above reworks wires that the stage did not touch, the clock
# trunk among them. On R17's top the trunk between u_nibble_0's and
# u_nibble_1's taps came out 6.3 ps faster, every branch behind it moved
# 8 ps earlier, and u_nibble_0's registers stood 27.6 ps late against the
# top's mean at SS. A branch outside 20 ps is padded again as in the ECO
# stage, and the changed nets routed. The ECO stage centres the branches to
# 10 ps ahead of its repair, and here that tolerance costs setup: a trial on
# R17's top took u_nibble_5's pad out at +6.9 / +12.3 ps, and the ctl_ path
# into it lost 12.7 ps (+5.3 to -7.4 ps). 20 ps leaves 5 ps of our clock
# report's window for the second route. No repair follows, so a branch is
# changed only where its paths keep the ECO stage's margins.
source $::env(LDB_ROOT)/flow/common/eco_edits.tcl
source $::env(LDB_ROOT)/flow/ldb_core/eco_clocks.tcl
source $::env(LDB_ROOT)/flow/common/clock_means.tcl
set ::ldb_insertion [list [view_insertion $::env(LDB_PARTITION_VIEW_SLOW)] \
  [view_insertion $::env(LDB_PARTITION_VIEW_FAST)]]
set ::ldb_mean [register_mean]
set worst 0.0
foreach inst [$block getInsts] {
  if {[string match u_nibble_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [partition_offsets [$inst getName]] slow fast
    set worst [expr {max($worst, abs($slow), abs($fast))}]
  }
}
note [format "partition clocks: at most %.1f ps from the top's mean" $worst]

if {$worst > 20.0} {
  remove_fillers
  global_route -start_incremental
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }
  set setup_margin [expr {[info exists ::env(LDB_ECO_SETUP_MARGIN)] ? $::env(LDB_ECO_SETUP_MARGIN) : 5}]
  set hold_margin [expr {[info exists ::env(LDB_ECO_HOLD_MARGIN)] ? $::env(LDB_ECO_HOLD_MARGIN) : 6}]
  set changed [eco_balance_partition_clocks 20.0 [list $setup_margin $hold_margin]]
  note "partition clocks: $changed branches changed"

  # A cell made again under an old name is not held.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $places_before [$inst getName]] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_wire_clocks.rpt
  # A cell tried and put back still leaves its nets to the router.
  set routed_again [expr {$changed > 0 || ![design_is_routed]}]
  if {$routed_again} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_wire_clocks_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_wire.log \
      -droute_end_iter 10 -verbose 1
    note "partition clocks: [detailed_route_num_drvs] routing violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "the stage left nets unrouted"
  }

  if {$routed_again} {
    write_db $copy
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/5_5_wire_extract.tcl \
      >& $::env(LOG_DIR)/5_5_wire_extract_clocks.log
    file delete $copy
    read_wires $spef
    timing_summary "after the partition clocks"

    # offsets on the new wires
    set ::ldb_mean [register_mean]
    set worst 0.0
    foreach inst [$block getInsts] {
      if {[string match u_nibble_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lassign [partition_offsets [$inst getName]] slow fast
        set worst [expr {max($worst, abs($slow), abs($fast))}]
        note [format "%s: registers %+.1f / %+.1f ps from the top's mean at SS / FF on the final wires" \
          [$inst getName] $slow $fast]
      }
    }

    # Threshold swaps on the final wires
    # The route above moved branches again: on R27's top it put u_nibble_0
    # back at +28.9 ps at SS after the step had brought it to +10.3 ps. A
    # pad given another threshold voltage keeps its footprint, its place
    # and its wires, so a branch still outside 20 ps is mended here by
    # swaps alone, measured on these extracted wires, and no route follows.
    if {$worst > 20.0} {
      set swapped [eco_balance_partition_clocks 20.0 [list $setup_margin $hold_margin] swap]
      note "partition clocks: $swapped branches changed by threshold swaps on the final wires"
      if {![design_is_routed]} {
        error "the swaps left nets unrouted"
      }
      timing_summary "after the threshold swaps"
    }
  }
}
close $summary
orfs_write_db $::env(RESULTS_DIR)/5_5_wire.odb
