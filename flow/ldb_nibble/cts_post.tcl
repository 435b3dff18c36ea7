# After the clock tree

# Each SRAM clock pin goes to the clock buffer near it whose output arrives
# closest to 50 ps ahead of the mean register arrival. That early clock meets
# the SRAM's 50 ps input hold without buffers in its pin field, and gives the
# 256-bit read path the same margin.
set block [ord::get_db_block]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LDB_SDC)
estimate_parasitics -placement

set mean [mean_clock_arrival clk]
set wanted [expr {$mean - 50.0}]

# true for a buffer fed from the clk port through buffers alone, not a gate
proc on_free_tree {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[$net getBTerms] ne ""} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

foreach name $::ldb_sram_clocks {
  set ram [$block findInst $name]
  lassign [$ram getLocation] ram_x ram_y
  set best ""
  set best_cost 1e9
  foreach buffer [get_cells -hierarchical clkbuf*] {
    if {![on_free_tree [sta::sta_to_db_inst $buffer]]} {
      continue
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set arrival [get_property $output arrival_max_rise]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $ram_x) + abs($y - $ram_y)}]]
    # 1 ps of arrival weighs as much as 2 um of wire
    set cost [expr {abs($arrival - $wanted) + $distance / 2.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $output
    }
  }
  [$ram findITerm clk] connect [[sta::sta_to_db_pin $best] getNet]
  utl::report "SRAM $name clocked from [get_full_name $best]"
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
