# B0 metal change on the A0 final partition

# The seamless rank switch and the sticky slip flag are built from the spare
# groups of the dqs and status clusters, from the equations of the
# specification's B0 sections. Every cell keeps its place and master: the
# script only rewires spares, routes the nets whose pins changed, reports
# timing and writes 6_1_fill.odb and .sdc for the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set a0_db $::env(LDB_A0_DB)
read_db $a0_db
read_sdc [file rootname $a0_db].sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_start [clock seconds]
set summary [open $::env(REPORTS_DIR)/6_0_b0_eco.rpt w]

proc note {line} {
  utl::report $line
  puts $::summary $line
  flush $::summary
}

# The new registers of the B0 netlist are the ones built below. A patch that
# adds or renames a register needs its own mapping here.
set netlist [open $::env(LDB_B0_NETLIST)]
set text [read $netlist]
close $netlist
foreach register {u_read_path.last_read_mpr u_mpr_readback.slip_flag u_read_path.hphy_dqs_toggle} {
  if {![regexp "\\\\\\S*[string map {. \\.} $register]\\\$\\S+ " $text]} {
    utl::error FLW 1 "B0 netlist $::env(LDB_B0_NETLIST) has no register $register"
  }
}
unset text

# Object queries
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 3 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# output of an inverter that the net already drives, or NULL
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return NULL
}

# Of a net and the buffers that repeat it, at any depth, the copy with a pin
# nearest a point. R25's reset reached the south cluster only at the third
# level of its buffers; the first level's copy put 185.5 ps edges on its
# loads at SS.
proc nearest_copy {net point} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend copies [pin_net $inst Y]
      }
    }
  }
  set best $net
  set best_distance 1e18
  foreach copy $copies {
    foreach iterm [$copy getITerms] {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Spare groups of the B0 clusters
# Members are spare_<site>_<n>_<role>, as flow/common/spares.tcl places
# them. Only the dqs and status clusters are used, so the grid stays
# complete around every logic cell.
set clusters {dqs status}
set ::free {}
set ::groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> site index role] && $site in $clusters} {
    dict lappend ::free $site/$role $inst
    dict set ::groups $site/$index/$role $inst
  }
}
foreach site $clusters {
  if {![dict exists $::free $site/tie]} {
    utl::error FLW 4 "no spare group of cluster $site"
  }
  set x 0
  set y 0
  foreach tie [dict get $::free $site/tie] {
    lassign [centre $tie] tie_x tie_y
    incr x $tie_x
    incr y $tie_y
  }
  set count [llength [dict get $::free $site/tie]]
  dict set ::cluster_centre $site [list [expr {$x / $count}] [expr {$y / $count}]]
  note "cluster $site: $count spare groups"
}

# Every edit goes through connect, so that the nets to route are known.
# Spare gates are dont_touch against repair, which also bars rewiring, so
# the flag is lifted for the edit only.
set ::touched {}
proc connect {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $kept
}

# The free spare of a role nearest to the cells that its inputs come from
proc take {site role nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
      }
    }
  }
  set point [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $::cluster_centre $site]}]
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free $site/$role] {
    lassign [centre $inst] inst_x inst_y
    set distance [expr {hypot($inst_x - [lindex $point 0], $inst_y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 5 "no free $role left in cluster $site"
  }
  dict set ::free $site/$role [lsearch -all -inline -not -exact [dict get $::free $site/$role] $best]
  lappend ::used $best
  return $best
}

# One spare gate: input pins on signals (the others stay on the group's tie
# cell) and its output on a new net b0_<output>
set ::signal {}
set ::used {}
proc gate {site role pins output} {
  set inst [take $site $role [lmap {pin name} $pins {dict get $::signal $name}]]
  foreach {pin name} $pins {
    connect $inst $pin [dict get $::signal $name]
  }
  set net [odb::dbNet_create [ord::get_db_block] b0_$output]
  connect $inst Y $net
  dict set ::signal $output $net
  return $inst
}

# A 2:1 mux from one group's AO22 and its select inverter. Data low comes
# through A1 (gated by the inverter on A2), data high through B1 and B2.
proc mux {site select low high output} {
  set ao22 [take $site mux_ao22 [list [dict get $::signal $select] [dict get $::signal $high]]]
  regexp {^spare_[a-z]+_([0-9]+)_} [$ao22 getName] -> index
  set inverter [dict get $::groups $site/$index/mux_inv]
  dict set ::free $site/mux_inv [lsearch -all -inline -not -exact [dict get $::free $site/mux_inv] $inverter]
  lappend ::used $inverter
  connect $inverter A [dict get $::signal $select]
  connect $ao22 B2 [dict get $::signal $select]
  connect $ao22 B1 [dict get $::signal $high]
  if {$low ne "low"} {
    connect $ao22 A1 [dict get $::signal $low]
  }
  set net [odb::dbNet_create [ord::get_db_block] b0_$output]
  connect $ao22 Y $net
  dict set ::signal $output $net
}

# A spare scan flop keeps its clock, scan enable and chain. Its QN net also
# feeds the next flop's scan input, and now the logic as well.
proc flop {site output_n} {
  set inst [take $site flop_0 {}]
  dict set ::signal $output_n [pin_net $inst QN]
  return $inst
}

# Timing, worst over the whole partition and at the B0 endpoints
proc timing_summary {label endpoints} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach pin $endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    note [format "  %-60s setup %8.1f ps, hold %8.1f ps" [plain $pin] $setup $hold]
  }
}
proc read_wires {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Signals of A0
# Registers are found by their RTL names. Scan flops have only QN, so a
# register's value comes as its inverse unless an inverter already exists.
# A register's D input is its next value, reset included.
set toggle [register *u_read_path.hphy_dqs_toggle*]
set mpr_depth 0
foreach inst [$block getInsts] {
  if {[regexp {u_read_path\.mpr_pipe\[([0-9]+)\]} [plain [$inst getName]] -> index]} {
    set mpr_depth [expr {max($mpr_depth, $index)}]
  }
}
set mpr_first [expr {$mpr_depth - 3}]
dict set signal toggle_d [pin_net $toggle D]
dict set signal next_valid [pin_net [register {*u_read_path.align_valid[[]0]*}] D]
dict set signal align_valid_n [pin_net [register {*u_read_path.align_valid[[]0]*}] QN]
dict set signal next_rank_0 [pin_net [register {*u_read_path.align_rank[[]0][[]0]*}] D]
dict set signal next_rank_1 [pin_net [register {*u_read_path.align_rank[[]0][[]1]*}] D]
dict set signal last_rank_n_0 [pin_net [register {*u_read_path.last_read_rank[[]0]*}] QN]
dict set signal last_rank_n_1 [pin_net [register {*u_read_path.last_read_rank[[]1]*}] QN]
dict set signal last_ended_n [pin_net [register *u_read_path.last_read_ended*] QN]
set mpr_first_n [pin_net [register "*u_read_path.mpr_pipe\[\[\]$mpr_first\]*"] QN]
dict set signal mpr_first_n $mpr_first_n
dict set signal mpr_first [inverted $mpr_first_n]
set mpr_last_n [pin_net [register "*u_read_path.mpr_pipe\[\[\]$mpr_depth\]*"] QN]
dict set signal mpr_last_n $mpr_last_n
dict set signal mpr_last [inverted $mpr_last_n]
set reset [pin_net [register rst_core_n*] QN]
dict set signal reset_dqs [nearest_copy $reset [dict get $cluster_centre dqs]]
dict set signal reset_status [nearest_copy $reset [dict get $cluster_centre status]]

set status_stage {*u_mpr_readback.}
dict set signal read_n [pin_net [register "${status_stage}read_stage\[\[\]4\]*"] QN]
foreach bit {0 1} {
  dict set signal space_n_$bit [pin_net [register "${status_stage}space_stage\[\[\]4\]\[\[\]$bit\]*"] QN]
}
foreach bit {0 1 2 3} {
  dict set signal index_n_$bit [pin_net [register "${status_stage}index_stage\[\[\]4\]\[\[\]$bit\]*"] QN]
}
set host_slip [inverted [pin_net [register u_host_fifo.slip*] QN]]
if {$host_slip eq "NULL"} {
  utl::error FLW 6 "the host FIFO's slip bit has no inverter"
}
dict set signal host_slip $host_slip
# The DRAM FIFO's slip register stands about 85 um from the status cluster,
# too far for its QN to drive within the data-slew limit of 160 ps (R22's B0
# read 266.7 ps at the AOI22's input at SS). The bit is taken from the copy
# of its inverter's output nearest the cluster, behind the buffer that A0's
# repair put on the way to the training logic, and inverted again by a spare
# of the cluster below.
set dram_slip [inverted [pin_net [register u_dram_fifo.slip*] QN]]
if {$dram_slip eq "NULL"} {
  utl::error FLW 10 "the DRAM FIFO's slip bit has no inverter"
}
dict set signal dram_slip [nearest_copy $dram_slip [dict get $cluster_centre status]]
set status_tie [register *u_mpr_readback.u_status_spare_tie]
set status_spare [pin_net $status_tie L]

# Endpoints of the change, timed before and after
set ::b0_endpoints [list [$toggle getName]/D]
foreach iterm [$status_spare getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
    lappend ::b0_endpoints "[$load getName]/[[$iterm getMTerm] getName]"
  }
}
set a0_spef [file rootname $a0_db].spef
if {[file exists $a0_spef]} {
  read_wires $a0_spef
  timing_summary "A0" $::b0_endpoints
}

# Edits from here are followed by the global router, which routes the
# changed nets again at -end_incremental.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Rank switch
# rank_switch = last_read_ended & next_valid & ~mpr_pipe[MPR_FIRST]
#               & ~last_read_mpr & (next_rank != last_read_rank)
# The toggle register loads toggle_d & ~(rank_switch & ~align_valid[0]). With
# align_valid[0] set the A0 term is 1 anyway, so this equals the RTL for
# every register state, not only the reachable ones, and the proof needs no
# invariant. next_valid is the D input of align_valid[0], which the reset
# clears as it clears toggle_d.
set last_mpr [flop dqs last_mpr_n]
# mpr_last comes from A0's inverter beside the status cluster, whose nine
# loads leave no room for the 25 um to the dqs cluster (R22's B0: 162.7 ps),
# so a spare buffer of the status cluster repeats it.
if {[dict get $signal mpr_last] eq "NULL"} {
  gate dqs inv {A mpr_last_n} mpr_last
} else {
  gate status buf {A mpr_last} mpr_last
}
gate dqs nor2 {A next_rank_0 B last_rank_n_0} rank_0_nor
gate dqs aoi22 {A1 next_rank_0 A2 last_rank_n_0 B1 rank_0_nor B2 rank_0_nor} rank_0_same
gate dqs nor2 {A next_rank_1 B last_rank_n_1} rank_1_nor
gate dqs aoi22 {A1 next_rank_1 A2 last_rank_n_1 B1 rank_1_nor B2 rank_1_nor} rank_1_same
# The first MPR stage's register drives a dozen loads about 25 um north of
# the cluster, and the wire to the cluster took its QN to 165 ps at SS in
# R25's B0. Where A0 has an inverter on it, a spare inverter of the cluster
# turns that inverter's output back, so the long wire hangs on a lighter net.
if {[dict get $signal mpr_first] ne "NULL"} {
  gate dqs inv {A mpr_first} mpr_first_n
}
gate dqs nand2 {A mpr_first_n B last_mpr_n} mpr_either
gate dqs nand2 {A align_valid_n B next_valid} gap_next_n
gate dqs nor2 {A last_ended_n B mpr_either} ended_after_read
gate dqs aoi22 {A1 rank_0_same A2 rank_1_same B1 gap_next_n B2 gap_next_n} rank_differs_next
gate dqs nand2 {A ended_after_read B rank_differs_next} rank_switch_n
mux dqs rank_switch_n low toggle_d toggle_d_b0
connect $toggle D [dict get $signal toggle_d_b0]

# last_read_mpr <= next_valid ? mpr_pipe[MPR_DEPTH] : last_read_mpr, cleared by reset
gate dqs nor2 {A last_mpr_n B reset_dqs} last_mpr_held
mux dqs next_valid last_mpr_held mpr_last last_mpr_d
connect $last_mpr D [dict get $signal last_mpr_d]

# Slip flag
# slip_flag <= (slip_flag & ~status_read) | host_slip | dram_slip, cleared by reset
# status_read = read_stage[4] & (space_stage[4] == 0) & (index_stage[4] == 0)
set slip [flop status slip_flag_n]
gate status inv {A slip_flag_n} slip_flag
gate status inv {A dram_slip} dram_slip_n
gate status nand2 {A space_n_0 B space_n_1} space_not_zero
gate status nand2 {A index_n_0 B index_n_1} index_low_not_zero
gate status nand2 {A index_n_2 B index_n_3} index_high_not_zero
gate status nor2 {A read_n B space_not_zero} register_read
gate status nor2 {A index_low_not_zero B index_high_not_zero} index_zero
gate status aoi22 {A1 register_read A2 index_zero} status_read_n
gate status aoi22 {A1 slip_flag A2 status_read_n B1 host_slip B2 host_slip} slip_kept_n
gate status aoi22 {A1 slip_kept_n A2 dram_slip_n B1 reset_status B2 reset_status} slip_flag_d
connect $slip D [dict get $signal slip_flag_d]

# Status bit 2 takes the flag. The tie cell stays in place without a load.
foreach iterm [$status_spare getITerms] {
  if {[$iterm isInputSignal]} {
    connect [$iterm getInst] [[$iterm getMTerm] getName] [dict get $signal slip_flag]
  }
}
lappend ::b0_endpoints [$last_mpr getName]/D [$slip getName]/D

note "[llength $::used] spares used: [join [lsort [lmap inst $::used {$inst getName}]] {, }]"

# Routing
# Wires of every net whose pins changed are destroyed, also the tie nets
# that lost pins, so that no stub of the old connection stays. The other
# wires are kept, but the router's repair passes still rework nets beside
# its markers: on R13's database 235 more nets, 59 of them clock nets.
set rerouted 0
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "$rerouted nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_eco.rpt

# Detailed routing can stop with DRT-1231 on a pin of a net that the change
# did not touch, whose access a repair pass has taken. The wires of such
# nets are destroyed as well and the route runs again after pin_access.
# Up to ten passes, as in the A0 ECO stage: the first routes the changed
# nets over the whole block, the next repair around their markers. With
# three, the B0 change on R17's A0 kept 15 markers, among them a short of
# u_training/_0134_ to VSS on M4, which sign-off's LVS found.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_b0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_b0_eco.log -droute_end_iter 10 -verbose 1]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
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
    utl::error FLW 7 "detailed_route: $message"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "DRT-1231 on [join [lmap net $nets {$net getName}] {, }], routed again"
  incr rerouted [llength $nets]
  pin_access
}
if {$failed} {
  utl::error FLW 8 "detailed_route: DRT-1231 after $attempt attempts"
}
note [format "routed: %d nets, %d routing violations, %d s into the stage" $rerouted [detailed_route_num_drvs] \
  [expr {[clock seconds] - $stage_start}]]
if {![design_is_routed]} {
  utl::error FLW 9 "the B0 change left nets unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $a0_db].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on the new wires
# Extraction runs in a session of its own, since OpenRCX rewrites the wires
# that it reads. No cell may be resized and no free buffer lies outside the
# clusters, so timing is reported and not repaired.
set extract_script $::env(OBJECTS_DIR)/6_0_b0_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_b0_eco.spef"
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $extract_script \
  >& $::env(LOG_DIR)/6_0_b0_extract.log
read_wires $::env(RESULTS_DIR)/6_0_b0_eco.spef
timing_summary "B0" $::b0_endpoints
close $summary
sta::redirect_file_append_begin $::env(REPORTS_DIR)/6_0_b0_eco.rpt
foreach pin $::b0_endpoints {
  report_checks -path_delay min_max -to [get_pins $pin] -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
