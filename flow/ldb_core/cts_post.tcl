# After the clock tree

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LDB_SDC)
estimate_parasitics -placement

# Partition clock feeds
# The tree reaches the partitions' clock pins over nets up to 150 um long.
# Ending on clock pins, such a net was once routed on M2 and M3 by the global
# router and came out 250 ps late. A buffer beside each partition's clock
# pin keeps the long nets between tree buffers, which are routed on M4 to M7.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
    -buffer_name [$inst getName]_clock_feed -net_name [$inst getName]_clock
}
estimate_parasitics -placement

# Port registers onto the leaf nearest the mean arrival
# The tree is balanced to the partitions' insertion delay, and its leaves in
# the top's column spread by some 50 ps. Each register that captures or
# launches a top port is moved to the leaf buffer whose arrival is closest to
# the mean at both corners, so that the port budgets hold as written.
proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
utl::report "clk mean arrival: [format %.1f $mean_slow] ps slow, [format %.1f $mean_fast] ps fast"

set leaves {}
foreach buffer [get_cells clkbuf_leaf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set offset [expr {abs([arrival_ps $output slow] - $mean_slow) + abs([arrival_ps $output fast] - $mean_fast)}]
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
repair_timing_helper
detailed_placement
