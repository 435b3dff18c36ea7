# After the clock tree

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# free register tree at the level whose arrival puts the pin closest to 50 ps
# ahead of the mean register arrival. That early clock meets the SRAM's 50 ps
# input hold without buffers in its pin field, and gives the 256-bit read path
# the same margin. A leaf net of the tree arrives with the flops, and loading
# an upper net with the pin would delay everything under it, so the buffer
# isolates the pin.
set block [ord::get_db_block]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(LDB_SDC)

estimate_parasitics -placement

# Mean arrival at the clock pins of every register on clk, as our clock
# report and sign-off measure it. mean_clock_arrival averages the tree's
# sinks, where a clock gate stands for the registers behind it, and read
# 26 ps early, so R13's SRAMs came out 78 and 85 ps ahead instead of 50.
proc register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set wanted [expr {[register_clock_mean] - 50.0}]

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

proc pin_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tree nets that can feed an SRAM buffer, with their arrival
set taps {}
foreach buffer [get_cells -hierarchical clkbuf*] {
  set inst [sta::sta_to_db_inst $buffer]
  if {![on_free_tree $inst]} {
    continue
  }
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  lappend taps [list [get_property $output arrival_max_rise] [[$inst findITerm Y] getNet]]
}

# Only nets of the free tree that drive no buffer are taken, since loading a
# net above them would move every register beneath it. They are ranked by a
# predicted arrival at the pin: the net's own arrival, 43 ps for the buffer
# and the pin, and 0.25 ps for each um from the net's driver to the buffer
# (a fit over the free tree of R21's partition, within 4 ps for drivers 31
# to 122 um away). The twelve
# best are measured. Of those that put the pin within 10 ps of the wanted
# arrival, the one whose driver stands nearest the buffer is kept, and if
# none does, the one nearest the wanted arrival. The earlier search ranked
# by a flat 25 ps and measured eight: in R21 it gave the host map a leaf net
# whose driver stood 122 um away, 26 ps ahead of the registers after the
# tree and 7.8 ps ahead at sign-off, against the 50 +- 15 ps wanted.
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach name $::ldb_sram_clocks {
  set ram [$block findInst $name]
  set clock_pin [$ram findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master "${name}_clkbuf"]
  set buffer_x [expr {$pin_x - [ord::microns_to_dbu 3.5]}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  set ranked {}
  set inner_ranked {}
  foreach tap $taps {
    lassign $tap tap_arrival tap_net
    set distance 1e12
    set inner 0
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    set predicted [expr {$tap_arrival + 43.0 + 0.25 * [ord::dbu_to_microns $distance]}]
    set entry [list [expr {abs($predicted - $wanted)}] $distance $tap_net]
    if {$inner} {
      lappend inner_ranked $entry
    } else {
      lappend ranked $entry
    }
  }
  set tried {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $entry predicted_error distance tap_net
    [$buffer findITerm A] connect $tap_net
    set arrival [pin_arrival "$name/clk"]
    [$buffer findITerm A] disconnect
    lappend tried [list [expr {abs($arrival - $wanted)}] [ord::dbu_to_microns $distance] $arrival $tap_net]
  }
  set within [lsort -real -index 1 [lmap entry $tried {
    if {[lindex $entry 0] > 10.0} continue
    set entry
  }]]

  # With BUFx8 in the tree (R25), every leaf net of the gates' tree reached
  # the SRAM pins 22 ps (DRAM map) and 29 ps (host map) later than wanted.
  # If no leaf net comes within 10 ps, the six best of the tree's inner nets
  # are measured as well. Each of their subtrees gains one buffer input, about
  # 1 fF.
  if {[llength $within] == 0} {
    foreach entry [lrange [lsort -real -index 0 $inner_ranked] 0 5] {
      lassign $entry predicted_error distance tap_net
      [$buffer findITerm A] connect $tap_net
      set arrival [pin_arrival "$name/clk"]
      [$buffer findITerm A] disconnect
      lappend tried [list [expr {abs($arrival - $wanted)}] [ord::dbu_to_microns $distance] $arrival $tap_net]
    }
    set within [lsort -real -index 1 [lmap entry $tried {
      if {[lindex $entry 0] > 10.0} continue
      set entry
    }]]
  }
  set tried [lmap entry $tried {concat $entry [$master getName]}]

  # The inner nets arrive in steps of a BUFx8 stage, which can still leave
  # every net more than 10 ps early or late. The nets that come early are then
  # tried with a BUFx4, about 10 ps slower here than the BUFx6f. On R25's tree
  # BUFx3 gave the pin an 83 ps edge and BUFx2 added 24 ps more.
  if {[llength $within] == 0} {
    foreach entry $tried {
      lassign $entry error distance arrival tap_net
      if {$arrival >= $wanted} {
        continue
      }
      foreach smaller {BUFx4_ASAP7_75t_L} {
        $buffer swapMaster [[ord::get_db] findMaster $smaller]
        [$buffer findITerm A] connect $tap_net
        set arrival [pin_arrival "$name/clk"]
        [$buffer findITerm A] disconnect
        lappend tried [list [expr {abs($arrival - $wanted)}] $distance $arrival $tap_net $smaller]
      }
      $buffer swapMaster $master
    }
    set within [lsort -real -index 1 [lmap entry $tried {
      if {[lindex $entry 0] > 10.0} continue
      set entry
    }]]
  }

  if {[llength $within]} {
    set chosen [lindex $within 0]
  } else {
    set chosen [lindex [lsort -real -index 0 $tried] 0]
  }
  foreach entry [lsort -real -index 2 $tried] {
    lassign $entry error distance arrival tap_net cell
    utl::report [format "  %s from %s through %s: %.1f ps, driver %.1f um away" $name [$tap_net getName] $cell $arrival $distance]
  }
  lassign $chosen error distance arrival best cell
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  [$buffer findITerm A] connect $best
  set slew [get_property [get_pins $name/clk] slew_max]
  utl::report "SRAM $name clocked from [$best getName] through $cell, [format %.1f [pin_arrival $name/clk]] ps against a mean of [format %.1f [expr {$wanted + 50.0}]] ps, edge [format %.1f $slew] ps"
}

# Hold at the scan inputs is repaired apart from the rest, with 8 ps of
# margin, and the scan inputs stay out of the later stages' repair (scan_en
# is free in the flow's constraints, so their hold is otherwise timed as a
# functional path). With the functional margin of 15 ps, the short
# flop-to-flop scan paths took 2,210 buffers in R14 and the partition went
# over its utilization. 5 ps left R13 27.5 ps short at FF, on a tree with
# 50 um leaf clusters. Whatever the routed wires still miss goes to the ECO
# stage, which repairs hold on extracted parasitics.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs

global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

unset_path_exceptions -hold -to $scan_inputs
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
set_false_path -hold -to $scan_inputs
global_connect
