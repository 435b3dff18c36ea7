# Timing ECO on the routed database

# Two rounds of repair on extracted wires, each followed by a route of the
# nets that changed. Every other wire is kept: routing the whole partition
# again after the first round (R13) brought setup from +10 ps after repair
# back to -26.8 ps. A second round repairs what the new wires broke.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_edits.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set summary [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
set stage_start [clock seconds]

proc note {line} {
  utl::report $line
  puts $::summary $line
  flush $::summary
}

# Parasitics of the routed wires, read for every corner
# Extraction runs in a session of its own on a copy of the database, because
# OpenRCX rewrites the wires that it extracts (one net went from 92 wire
# codes to 18). The rewritten wires that the ECO kept gave 337,581 routing
# violations a third into the first pass, and check_drc found more than
# 70,000 where the routed database has 260. The copy in this session stays
# as the router wrote it.
set extract_script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
set script [open $extract_script w]
puts $script {read_db $::env(LDB_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LDB_ECO_SPEF)}
close $script

proc read_wires {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
proc extract_wires {name} {
  set ::env(LDB_ECO_DB) $::env(RESULTS_DIR)/$name.odb
  set ::env(LDB_ECO_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(LDB_ECO_DB)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::extract_script \
    >& $::env(LOG_DIR)/$name.log
  file delete $::env(LDB_ECO_DB)
  read_wires $name
}

proc timing_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations, %d s into the stage" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $slew $cap \
    [expr {[clock seconds] - $::stage_start}]]
}

eco_rename_nets_named_as_cells
extract_wires 5_4_eco_before

# port budgets against the routed tree's mean arrival, on routed wires
set ::clock_tree_built 1
set ::ldb_routed_wires 1
read_sdc $::env(LDB_SDC)

# The views promise an edge of at most 100 ps at every pin of the level
# (flow/common/abstract.tcl), and the level above sees each output's own
# edge, which the kit's limit of 320 ps did not hold: R16's partition drove
# dphy_mdq_code[5] at 137.7 ps into the top's smallest load. The output
# ports are held to 90 ps, which leaves 10 ps for the wire above; repair
# does not see a port's own limit, so each round resizes the ports' drivers
# itself (eco_output_port_slew).
set_max_transition 90 [all_outputs]

# The flow keeps the scan inputs out of hold repair after the tree, and the
# summaries time them with the rest.
set scan_inputs [get_pins -hierarchical */SI]
unset_path_exceptions -hold -to $scan_inputs
timing_summary "routed"

# pins and places of every signal net, to find the nets that change
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The global router follows every edit from here on. At -end_incremental it
# destroys the wires of the nets that the edits touched, routes those whose
# pins moved to other gcells and keeps the guides of the rest, so that the
# detailed router finds guides for every net without wires.
remove_fillers
global_route -start_incremental
set signatures_before [net_signatures]
set places_before [instance_places]

# Nets at the route stage's own markers
# The router left its last markers on nets that its repair passes could not
# mend (R15: six at one read-data pin of the DRAM map). Their wires go too,
# so that they are routed afresh with the changed nets. The report escapes
# bus brackets; R15's ECO looked the names up without the escapes, found
# neither net and kept their wires.
set marker_nets {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set file [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend marker_nets [string map {\\ ""} $name]
  }
  close $file
}
set marker_nets [lsort -unique $marker_nets]
foreach name $marker_nets {
  set net [eco_find_net $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $marker_nets] nets at the route stage's markers: [join $marker_nets {, }]"

# Partition clocks at the top (flow/common/eco_edits.tcl)
eco_balance_partition_clocks 10.0

# Supply stubs where two large clock buffers share a rail
eco_supply_stubs 4

# SRAM clocks
# Routing moves the registers' leaves against the short clock branch of
# each SRAM, which the tree stage matched on placement estimates. Each
# SRAM's pin is brought back to 50 ps ahead of the mean register arrival
# (within 10 ps where the tree and the cells allow it).
set sram_clock_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_L}
set rams [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : ""}
}] ""]
if {$rams ne ""} {
  # the mean over the registers' clock pins, as sign-off measures it
  # (mean_clock_arrival averages the tree's sinks and read 26 ps early)
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set wanted [expr {$sum / $count - 50.0}]
  foreach ram $rams {
    set name [$ram getName]
    set clock_buffer [$block findInst ${name}_clkbuf]
    # Too late: the SRAM's clock buffer moves up the free register tree, one
    # buffer at a time, as long as that brings the pin closer. In R14 the
    # DRAM map's leaf came out 19 ps later than wanted after routing.
    for {set level 0} {$level < 3} {incr level} {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      if {$arrival - $wanted < 10.0} {
        break
      }
      set input [$clock_buffer findITerm A]
      set tap [$input getNet]
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      set moved [get_property [get_pins $name/clk] arrival_max_rise]
      if {abs($moved - $wanted) >= abs($arrival - $wanted)} {
        $input disconnect
        $input connect $tap
        break
      }
      note [format "SRAM %s clock buffer moved from %s to %s" $name [$tap getName] [$upper getName]]
    }
    # Too early: delay cells in front of the buffer.
    for {set stage 0} {$stage < 3} {incr stage} {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      if {$wanted - $arrival < 10.0} {
        break
      }
      lassign [$clock_buffer getLocation] x y
      set input [$clock_buffer findITerm A]
      set tap [$input getNet]
      # The net must not share the cell's name: SPEF names a net's inner
      # nodes NET:N, which the reader takes for a pin of a cell of that name.
      set net [odb::dbNet_create $block ${name}_clk_delayed_$stage]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_cells 0]] \
        ${name}_clk_delay_$stage]
      $delay setLocation [expr {$x - [ord::microns_to_dbu 1.0]}] $y
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $tap
      [$delay findITerm Y] connect $net
      $input connect $net

      # the cell whose arrival comes closest to the wanted one
      set best ""
      set best_error 1e9
      foreach cell $sram_clock_cells {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $wanted)}]
        if {$error < $best_error} {
          set best $cell
          set best_error $error
        }
      }
      $delay swapMaster [[ord::get_db] findMaster $best]
      set clock_buffer $delay
    }
    note [format "SRAM %s clock pin at %.1f ps against %.1f ps wanted" $name \
      [get_property [get_pins $name/clk] arrival_max_rise] $wanted]
  }
}

# Placement edits (flow/common/eco_edits.tcl): clock leaves that reach too
# far, and the cells at the macro pins of the route stage's markers. Moving
# one of two large clock buffers that share a rail (R15's VDD drop spot) was
# tried in R16: the first round then read -56.2 ps at 156 endpoints of the
# eye-analysis lanes against -17.0 ps in R15, and the step was taken out.
eco_split_clock_leaves 30
eco_place_by_macro_pins $marker_nets

# Port buffers
# Ports are buffered before global placement, when the scan ports still had
# no loads or a tie cell, so the stitched scan ports can lack one. A hold
# buffer (HB) that repair put at a port stands for its buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Where a level sets LDB_ECO_PORT_REACH_UM (the top), a buffer counts as an
# output port's only when it stands that close to the pin: in R21's top the
# scan_out ports on the west edge were driven by BUFx16f that repair had
# put 188 to 195 um away, at 270 to 280 ps, and no size of those buffers
# brought the ports under the limit. Every other port of R21's top had its
# buffer within 29 um.
set ::eco_port_reach_um [expr {[info exists ::env(LDB_ECO_PORT_REACH_UM)] ? $::env(LDB_ECO_PORT_REACH_UM) : 1e9}]
proc eco_port_distance {bterm inst} {
  set box [$bterm getBBox]
  set cell [$inst getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$cell xMin] + [$cell xMax])) / 2}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$cell yMin] + [$cell yMax])) / 2}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set box [$bterm getBBox]
  if {$iterms eq "" || ([llength $iterms] == 1
      && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]
      && ([$bterm getIoType] ne "OUTPUT"
          || [eco_port_distance $bterm [[lindex $iterms 0] getInst]] <= $::eco_port_reach_um))} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_port_buffer]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  # The port keeps its net, whose name the netlist gives the port: moved to
  # a new net, the port left its old net under the port's own name, so the
  # written netlist drove each scan_out from two cells in a loop (R15).
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
  utl::report "port buffer for [$bterm getName]"
}
note "$port_buffers port buffers added"

# Slew, capacitance, setup and hold on the extracted wires
# Repair here mends what the routed wires miss, with small margins: the
# flow's own margins (20 ps setup, 15 ps hold) applied on the routed
# database put 1,085 nets into R13's first round, whose route then left
# 4,003 violations after the first pass. The figures of this extraction
# agree with sign-off's (R13: setup -25.1 ps in both); the margins cover the
# few ps by which flat timing reads hold inside a block worse than the block
# alone. Buffer removal is left out, since it rewires nets that meet timing.
# New and changed nets get a placement estimate, the others keep their
# extracted wires.
set ::eco_setup_margin [expr {[info exists ::env(LDB_ECO_SETUP_MARGIN)] ? $::env(LDB_ECO_SETUP_MARGIN) : 5}]
set ::eco_hold_margin [expr {[info exists ::env(LDB_ECO_HOLD_MARGIN)] ? $::env(LDB_ECO_HOLD_MARGIN) : 6}]
# Delay cells for the endpoints that hold repair leaves short: the hold
# buffers where the level allows them, else the slowest plain buffer.
if {[info exists ::env(DONT_USE_CELLS)] && [lsearch -exact $::env(DONT_USE_CELLS) HB*] < 0} {
  set ::eco_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
} else {
  set ::eco_hold_cells {BUFx2_ASAP7_75t_R}
}
# The design's data-slew limit, as the constraints set it (eco_slew_resize)
set ::eco_slew_limit 160.0
# Drivers of output ports, weakest first (eco_output_port_slew)
set ::eco_port_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
proc repair {wires} {
  estimate_parasitics -placement
  read_wires $wires
  # 5% of slew margin: without it repair buffered the top's ctl_ segments
  # to 160.0 ps on their estimates, with nothing left for the routed wire.
  repair_design -slew_margin 5 -verbose
  eco_output_port_slew 90.0 $::eco_hold_margin $::eco_setup_margin $::eco_port_cells
  eco_slew_resize $::eco_slew_limit 5.0 $::eco_hold_margin $::eco_setup_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::eco_hold_margin -verbose
  eco_hold_at_pins $::eco_hold_margin $::eco_setup_margin $::eco_hold_cells
}

# Cells that repair left alone keep their places, so that legalizing moves
# only the new and resized ones.
proc legalize {places_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Routing the changed nets
proc changed_nets {signatures_before} {
  set changed {}
  dict for {name signature} [net_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $net
    }
  }
  return $unrouted
}

# Detailed routing
# The router keeps every net that still has wires in its first three passes
# (INCR mode) and routes only the others, then repairs violations wherever
# they are. On R13's partition it routed 1,091 of 20,998 nets, and left
# 4,003 violations after the first pass and 861 after the second, at about
# 25 minutes a pass on four threads. A repair pass of the kind that the
# router runs from its fourth pass on, run straight after the first, left
# 2,446 in 32 minutes, so the router keeps its own schedule.
# A repair pass can rip up an untouched net and then stop with DRT-1231 on a
# pin without an access point. Those nets lose their wires as well and the
# route runs again, after pin_access, which reads the design afresh. The
# trials so far did not meet DRT-1231, so this path is untried.
# An overflow in the incremental global route would stop the stage, and the
# detailed router can still resolve it, so it is allowed.
proc route_changes {label} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
  set block [ord::get_db_block]
  set unrouted [llength [unrouted_nets]]
  note "$label: $unrouted nets to route, [llength [$block getNets]] nets in all"
  if {$unrouted == 0} {
    return
  }
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${label}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -droute_end_iter $::env(LDB_ECO_ROUTE_PASSES) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      note "$label: [detailed_route_num_drvs] routing violations, [expr {[clock seconds] - $::stage_start}] s into the stage"
      return
    }
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set nets [lsort -unique $nets]
    if {$nets eq ""} {
      error "detailed_route: $message"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "$label: DRT-1231 on [join [lmap net $nets {$net getName}] {, }], routed again"
    pin_access
  }
  error "detailed_route: DRT-1231 after $attempt attempts"
}

# first round
# The hold cells at the input ports first take the fastest cell that keeps
# the hold margin on the routed wires (flow/common/eco_edits.tcl).
eco_trim_port_hold_cells $::eco_hold_margin $::eco_hold_cells
repair 5_4_eco_before
legalize $places_before
set changed [changed_nets $signatures_before]
note "round 1: [llength $changed] nets changed"
route_changes round1

# further rounds, each on the last round's wires
# Only while the last round's wires still miss: each round costs a detailed
# route over the whole block (about 30 minutes on eight threads). In R16 the
# partition read -14.8 ps after the first round's route and -9.0 ps after
# the second's; a round stops when it changes nothing.
set rounds [expr {[info exists ::env(LDB_ECO_ROUNDS)] ? $::env(LDB_ECO_ROUNDS) : 3}]
for {set round 2} {$round <= $rounds} {incr round} {
  set last 5_4_eco_round[expr {$round - 1}]
  extract_wires $last
  timing_summary "round [expr {$round - 1}] routed"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    note "round $round: not needed"
    break
  }
  global_route -start_incremental
  set signatures_before [net_signatures]
  set places_before [instance_places]
  repair $last
  legalize $places_before
  set changed [changed_nets $signatures_before]
  note "round $round: [llength $changed] nets changed"
  if {$changed eq ""} {
    global_route -end_incremental -allow_congestion
    break
  }
  route_changes round$round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}

extract_wires 5_4_eco_after
timing_summary "after the ECO"
close $summary

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
