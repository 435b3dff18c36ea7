# After the clock tree

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LDB_SDC)
estimate_parasitics -placement

# Arrivals, the top registers' mean and the partitions' insertion delay
# (flow/common/clock_means.tcl, which the ECO stage shares)
source [file join [file dirname [info script]] .. common clock_means.tcl]

set ::ldb_insertion [list [view_insertion $::env(LDB_PARTITION_VIEW_SLOW)] \
  [view_insertion $::env(LDB_PARTITION_VIEW_FAST)]]

# Port registers onto the leaf nearest the mean arrival
# The column's leaves spread by some 50 ps. Each register that captures or
# launches a top port is moved to the leaf buffer whose arrival is closest to
# the mean at both corners, so that the port budgets hold as written.
lassign [register_mean] mean_slow mean_fast
utl::report "clk registers' mean arrival: [format %.1f $mean_slow] ps slow, [format %.1f $mean_fast] ps fast\
  (mean_clock_arrival: [format %.1f [mean_clock_arrival clk slow]] ps slow)"

set leaves {}
foreach buffer [get_cells clkbuf_leaf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  lassign [arrivals_ps $output] slow fast
  set offset [expr {abs($slow - $mean_slow) + abs($fast - $mean_fast)}]
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  lappend leaves [list $offset $x $y [[sta::sta_to_db_pin $output] getNet]]
}

set port_registers {}
foreach port [get_ports {bcom_* rst_n scan_in[0]}] {
  foreach path [find_timing_paths -from $port -group_path_count 100 -endpoint_path_count 1] {
    lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  }
}
foreach path [find_timing_paths -to [get_ports scan_out[0]] -group_path_count 10 -endpoint_path_count 1] {
  lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]

foreach inst $port_registers {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] register_x register_y
  set best_cost 1e9
  foreach leaf $leaves {
    lassign $leaf offset x y net
    # 1 ps of arrival weighs as much as 2 um of wire
    set cost [expr {$offset + [ord::dbu_to_microns [expr {abs($x - $register_x) + abs($y - $register_y)}]] / 2.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
    }
  }
  $clock disconnect
  $clock connect $best_net
}
utl::report "[llength $port_registers] port registers moved to leaves near the mean arrival"
estimate_parasitics -placement

# Branch delays
# Each branch of the trunk is padded with delay buffers at its head until its
# registers come closest to the top's registers' mean at SS and FF together.
# The trunk's hops shrink to about 0.67 at FF and the partitions' insertion
# to 0.69, but a buffer's own delay to some 0.55. Padding with buffers alone
# left a partition 21 ps late at SS and 28 ps early at FF, so the pads mix
# buffers that stand together with buffers that each drive 25 um of wire,
# in the numbers that best meet both corners.
# nets named apart from their cells (cts_pre.tcl says why)
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc pad_before {iterm master name x y} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  set output [clock_net $name]
  $iterm disconnect
  $iterm connect $output
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc unpad {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the first name base_N that no instance and no net (base_N_net) has yet,
# so that a branch padded a second time keeps the first pads' names
proc free_name {base} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

proc worst {slow fast} {
  expr {max(abs($slow), abs($fast))}
}

proc trial {iterm master x y measure} {
  set inst [pad_before $iterm $master clock_delay_trial $x $y]
  estimate_parasitics -placement
  set offsets [{*}$measure]
  unpad $inst
  estimate_parasitics -placement
  return $offsets
}

# Solves for the numbers of stacked and spread buffers that bring the
# offsets closest to zero, from each kind's delay at SS and FF.
proc pad_counts {slow fast delays} {
  lassign $delays stacked_slow stacked_fast spread_slow spread_fast
  set best [list 0 0 [worst $slow $fast]]
  for {set spread 0} {$spread <= 30} {incr spread} {
    for {set stacked 0} {$stacked <= 30} {incr stacked} {
      set error [worst [expr {$slow + $stacked * $stacked_slow + $spread * $spread_slow}] \
        [expr {$fast + $stacked * $stacked_fast + $spread * $spread_fast}]]
      if {$error < [lindex $best 2] - 0.5} {
        set best [list $stacked $spread $error]
      }
    }
  }
  return $best
}

# Each kind's delay at SS and FF, measured by a trial at the branch's head:
# the stacked kind beside the driver (near), the spread kind at far.
proc pad_delays {iterm measure near far cells} {
  lassign [{*}$measure] slow fast
  lassign [trial $iterm [lindex $cells 0] {*}$near $measure] trial_slow trial_fast
  set delays [list [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]]
  lassign [trial $iterm [lindex $cells 1] {*}$far $measure] trial_slow trial_fast
  lappend delays [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]
  return $delays
}

# Pads the branch whose head input is iterm, one buffer at a time. near and
# far are {x y} beside the branch's driver and some way from it; cells are
# the stacked and the spread kind. Each kind's delay is measured by a trial
# first and then taken from the last buffer of that kind.
proc pad_branch {iterm measure near far {cells {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL}}} {
  lassign [{*}$measure] slow fast
  set delays [pad_delays $iterm $measure $near $far $cells]

  set base [[$iterm getInst] getName]
  set counts {0 0}
  for {set index 0} {$index < 40} {incr index} {
    lassign [pad_counts $slow $fast $delays] stacked spread
    if {$stacked == 0 && $spread == 0} {
      break
    }
    set kind [expr {$spread > 0 ? 1 : 0}]
    set place $near
    if {$kind == 1 && abs([lindex [place_of [$iterm getInst]] 1] - [lindex $far 1]) > 1.0} {
      set place $far
    }
    set inst [pad_before $iterm [lindex $cells $kind] [free_name clock_delay_$base] {*}$place]
    estimate_parasitics -placement
    lassign [{*}$measure] new_slow new_fast
    if {[worst $new_slow $new_fast] >= [worst $slow $fast]} {
      unpad $inst
      estimate_parasitics -placement
      break
    }
    lset delays [expr {2 * $kind}] [expr {$new_slow - $slow}]
    lset delays [expr {2 * $kind + 1}] [expr {$new_fast - $fast}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
    set slow $new_slow
    set fast $new_fast
    set iterm [$inst findITerm A]
  }

  # the last buffer's cell is then chosen on the measured offsets
  if {$index > 0 && [string match clock_delay_* [[$iterm getInst] getName]]} {
    set last [$iterm getInst]
    set best [list [[$last getMaster] getName] [worst $slow $fast] $slow $fast]
    foreach cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L
      BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [{*}$measure] trial_slow trial_fast
      if {[worst $trial_slow $trial_fast] < [lindex $best 1]} {
        set best [list $cell [worst $trial_slow $trial_fast] $trial_slow $trial_fast]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    lassign [lrange $best 2 3] slow fast
  }
  return [list {*}$counts $slow $fast]
}

proc place_of {inst} {
  lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}
}

proc spare_offsets {node} {
  set pins {}
  foreach leaf [[[$node findITerm Y] getNet] getITerms] {
    if {![$leaf isInputSignal]} {
      continue
    }
    foreach iterm [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  lassign [mean_ps $pins] slow fast
  lassign $::ldb_mean mean_slow mean_fast
  list [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]
}

set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {![string match u_nibble_* [$inst getName]]} continue
  $inst getName
}]

# Column and partition branches are padded together. The column takes
# stacked BUFx2, which slow down from FF to SS as much as the partitions'
# own trees, and each partition branch takes stacked BUFx2 and hops of a
# BUFx12f driving 60 um of wire, which slow down about as little as the
# trunk's. Column pads move every partition's offset down by the same
# amount, so their number is chosen first: for each number of column pads,
# each branch's best mix of its two kinds is solved from the measured
# delays, and the number whose worst branch ends nearest the mean is taken.
# Padding the column with buffers alone until every partition came early
# left them all late at SS and early at FF (R25, R26; design review row 6.8).
set ::ldb_partitions $partitions
set ::ldb_mean [register_mean]
foreach name $partitions {
  lassign [arrivals_ps [get_pins $name/clk] rise] slow fast
  utl::report [format "%s/clk before padding: %.1f ps slow, %.1f ps fast" $name $slow $fast]
}
set branch_cells {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_L}
set branch_delays {}
set branch_offsets {}
foreach name $partitions {
  lassign [place_of [$block findInst clock_early_$name]] x y
  set head [[$block findInst clock_feed_$name] findITerm A]
  dict set branch_offsets $name [partition_offsets $name]
  dict set branch_delays $name [pad_delays $head [list partition_offsets $name] [list $x $y] \
    [list $x [expr {$y - 60.0}]] $branch_cells]
  utl::report [format "%s: %+.1f / %+.1f ps from the mean; stacked pad %.1f / %.1f ps, hop %.1f / %.1f ps at SS / FF" \
    $name {*}[dict get $branch_offsets $name] {*}[dict get $branch_delays $name]]
}
set column_head [[$block findInst clock_column_root] findITerm A]
lassign [place_of [$block findInst clock_late_[lindex $partitions 0]]] column_x column_y
set before $::ldb_mean
set trial_pad [pad_before $column_head BUFx2_ASAP7_75t_L clock_delay_trial $column_x $column_y]
estimate_parasitics -placement
lassign [register_mean] trial_slow trial_fast
unpad $trial_pad
estimate_parasitics -placement
set column_delay [list [expr {$trial_slow - [lindex $before 0]}] [expr {$trial_fast - [lindex $before 1]}]]
set best_pads 0
set best_error 1e9
for {set pads 0} {$pads <= 40} {incr pads} {
  set error 0.0
  foreach name $partitions {
    lassign [dict get $branch_offsets $name] slow fast
    set slow [expr {$slow - $pads * [lindex $column_delay 0]}]
    set fast [expr {$fast - $pads * [lindex $column_delay 1]}]
    set error [expr {max($error, [lindex [pad_counts $slow $fast [dict get $branch_delays $name]] 2])}]
  }
  if {$error < $best_error - 0.5} {
    set best_error $error
    set best_pads $pads
  }
}
utl::report [format "column: a pad %.1f / %.1f ps at SS / FF; %d pads leave the worst branch %.1f ps from the mean (solved)" \
  {*}$column_delay $best_pads $best_error]
for {set pad 0} {$pad < $best_pads} {incr pad} {
  set column_head [[pad_before $column_head BUFx2_ASAP7_75t_L clock_delay_column_$pad $column_x $column_y] findITerm A]
}
estimate_parasitics -placement
set ::ldb_mean [register_mean]
utl::report "column: $best_pads delay buffers, registers' mean [format %.1f [lindex $::ldb_mean 0]] ps slow,\
  [format %.1f [lindex $::ldb_mean 1]] ps fast"

proc pad_partitions {label} {
  set block [ord::get_db_block]
  set ::ldb_mean [register_mean]
  foreach name $::ldb_partitions {
    lassign [place_of [$block findInst clock_early_$name]] x y
    lassign [pad_branch [[$block findInst clock_feed_$name] findITerm A] [list partition_offsets $name] \
      [list $x $y] [list $x [expr {$y - 60.0}]] $::branch_cells] stacked spread slow fast
    utl::report [format "%s, %s: %d + %d delay buffers, registers %+.1f ps slow, %+.1f ps fast from the mean" \
      $name $label $stacked $spread $slow $fast]
  }
}
set ::branch_cells $branch_cells
pad_partitions "tree stage"

foreach inst [$block getInsts] {
  if {![regexp {^clock_spare_[0-9]+$} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  lassign [place_of [$driver getInst]] x y
  lassign [pad_branch [$inst findITerm A] [list spare_offsets $inst] [list $x $y] [list $x [expr {$y - 25.0}]]] \
    stacked spread slow fast
  utl::report [format "%s: %d + %d delay buffers, spare flops %+.1f ps slow, %+.1f ps fast from the mean" \
    [$inst getName] $stacked $spread $slow $fast]
}
global_connect

# Scan inputs get a hold repair of their own with a margin of 5 ps, and
# stay out of the later stages' repair. R14's routed top missed hold by
# 17.4 ps at FF on four scan inputs of spare flops whose neighbours hang on
# another branch of the tree, which the ECO stage now repairs on extracted
# wires. A margin of 15 ps put 870 more buffers into the column, and global
# routing did not converge there.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
estimate_parasitics -placement
repair_timing_helper
detailed_placement

unset_path_exceptions -hold -to $scan_inputs
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
set_false_path -hold -to $scan_inputs

# The repairs load the column's tree and move its mean (+28 ps at SS in a
# trial on R25's top, which left every partition 12 to 51 ps early), so
# each branch is padded again at its head.
estimate_parasitics -placement
pad_partitions "after repair"
global_connect
detailed_placement
estimate_parasitics -placement
set ::ldb_mean [register_mean]
foreach name $partitions {
  utl::report [format "%s: registers %+.1f ps slow, %+.1f ps fast from the mean at the end of the tree stage" \
    $name {*}[partition_offsets $name]]
}
