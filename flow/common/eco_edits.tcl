# Placement and netlist edits of the timing ECO (flow/common/eco.tcl)
#
# Each procedure finds its objects by query on the routed database, edits
# them and reports what it did through the ECO's note. The ECO's own
# legalizing and incremental routing then take the edited cells and nets.

set ::eco_edits_dir [file dirname [file normalize [info script]]]

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net by its name as a report gives it, with or without the escapes of
# its bus brackets
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  return $net
}

proc eco_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Clock leaves that reach too far
# A leaf net of the tree whose sinks are all registers can still span a long
# wire when the tree builder put two groups under one buffer: in R15 the
# leaf clkbuf_leaf_4 of the sweep row clock drove nine registers 10 to 16 um
# north of it and four 33 um south, and sign-off read 87.1 ps of slew at 13
# clock pins at TT against 60 ps. The sinks farther than reach_um from the
# driver, and those nearer to their centre than to the driver, move to a
# copy of the driver placed at that centre, fed from the driver's own input
# net.
proc eco_split_clock_leaves {reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      continue
    }
    lassign [eco_center $source] dx dy
    set far {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # the tree's dummy loads stay where they are
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {![eco_is_sequential $inst]} {
        set leaf 0
        break
      }
      lassign [eco_center $inst] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {!$leaf || $far eq "" || [llength $far] == [llength [$net getITerms]] - 1} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [eco_center [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    # sinks nearer to the far group's centre than to the driver go with it
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $iterm in $far || [string match clkload* [$inst getName]]} {
        continue
      }
      lassign [eco_center $inst] x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend far $iterm
      }
    }
    set name [string map {/ _ \\ "" [ _ ] _} [$net getName]]
    set copy [odb::dbInst_create $block [$source getMaster] ${name}_far]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_far_net]
    $branch setSigType CLOCK
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm Y] connect $branch
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
    note [format "clock leaf %s: %d of its sinks beyond %.0f um moved to %s at (%.1f, %.1f) um" \
      [$net getName] [llength $far] $reach_um [$copy getName] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
  }
  note "$split clock leaves split"
}

# Registers at macro pins with router markers
# The route stage's markers in R15 sat on one read-data net of the DRAM map,
# whose register stood 8 um north of the map's pin: the router ran the net
# along the map's pin edge and shorted it there. A register alone on a net
# with a macro pin moves level with that pin, just outside the macro, so
# that the net leaves the pin straight on its own layer.
proc eco_place_by_macro_pins {net_names} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $net_names {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      continue
    }
    set macro_pins {}
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      } else {
        lappend cells $iterm
      }
    }
    if {[llength $macro_pins] != 1 || [llength $cells] != 1} {
      continue
    }
    set pin [lindex $macro_pins 0]
    set cell [[lindex $cells 0] getInst]
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set margin [ord::microns_to_dbu 0.5]
    if {[$box xMin] <= [$macro xMin] + $margin} {
      set x [expr {[$macro xMin] - $width - 2 * $margin}]
    } elseif {[$box xMax] >= [$macro xMax] - $margin} {
      set x [expr {[$macro xMax] + 2 * $margin}]
    } else {
      continue
    }
    $cell setLocation $x [expr {$py - $height / 2}]
    $cell setPlacementStatus PLACED
    incr moved
    note [format "%s moved level with %s/%s at (%.2f, %.2f) um" [$cell getName] \
      [[$pin getInst] getName] [[$pin getMTerm] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $py]]
  }
  note "$moved cells moved to their macro pins"
}

# Hold at the data pin
# Hold repair can leave an endpoint short when its delay would go on a net
# that other, setup-critical paths share: in R15 four endpoints from the
# ctl_mpr_rd input stayed at -1.8 ps after repair, and sign-off read
# -4.2 ps at FF. Each endpoint still under the hold margin gets a delay
# cell right at its pin, the smallest of the allowed cells that clears the
# margin while the pin keeps the setup margin; an endpoint where none does
# is left as it was.
proc eco_hold_at_pins {hold_margin_ps setup_margin_ps cells} {
  set block [ord::get_db_block]
  # Slacks here are in the libraries' time unit, the picosecond. The path
  # ends are read first: an edit invalidates them.
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
      -group_path_count 200 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  set fixed 0
  set left 0
  foreach pin_name [lsort -unique $names] {
    set pins [get_pins -quiet $pin_name]
    if {$pins eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[get_property $pins slack_min] >= $hold_margin_ps} {
      continue
    }
    set inst [$iterm getInst]
    set index 0
    while {[$block findInst eco_hold_[incr index]] ne "NULL"} {}
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] eco_hold_$index]
    set inner [odb::dbNet_create $block eco_hold_${index}_net]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $inner
    $iterm connect $inner
    set chosen ""
    foreach cell $cells {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      set hold [get_property [get_pins $pin_name] slack_min]
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$hold >= $hold_margin_ps && $setup >= $setup_margin_ps} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $inner
      incr left
      note "hold at $pin_name: no delay cell clears $hold_margin_ps ps and keeps setup"
    } else {
      incr fixed
      note [format "hold at %s: %s, hold slack %.1f ps, setup slack %.1f ps" $pin_name $chosen $hold $setup]
    }
  }
  note "hold at the pin: $fixed endpoints given a delay cell, $left left"
}

# Hold cells at the input ports
# Hold repair before routing puts its delay cells where the paths from an
# input port start, and in R15 it took HB4xp67 for 57 of the 58 ctl_ inputs:
# that cell's delay at SS went into every instance's setup arc at its pin,
# and the top's paths into the far partition missed setup by 57 ps. Each
# hold cell on a net from an input port (or from its port buffer) takes the
# fastest of the allowed cells with which every path through it still keeps
# the hold margin.
proc eco_trim_port_hold_cells {hold_margin_ps cells} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [lsearch -exact $cells $master] < 0} {
          continue
        }
        set output [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/Y]
        set chosen $master
        foreach cell $cells {
          if {$cell eq $master} {
            break
          }
          $inst swapMaster [[ord::get_db] findMaster $cell]
          if {[get_property $output slack_min] >= $hold_margin_ps} {
            set chosen $cell
            break
          }
        }
        $inst swapMaster [[ord::get_db] findMaster $chosen]
        if {$chosen ne $master} {
          incr trimmed
          note [format "hold cell %s at port %s: %s to %s, hold slack %.1f ps" [$inst getName] \
            [$bterm getName] $master $chosen [get_property $output slack_min]]
        }
      }
    }
  }
  note "$trimmed hold cells at input ports made faster"
}

# Nets named as cells
# SPEF names a net's inner nodes NET:N, and the reader takes NET:N for a pin
# of a cell named NET: such a net's wires are dropped when the parasitics
# are read. R15's routed top had 154 clock nets named as their drivers, and
# the ECO's timing saw no wire on any of them. A net without a port that
# shares its name with a cell takes the suffix _net.
proc eco_rename_nets_named_as_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$net getBTerms] ne "" || [$block findInst [$net getName]] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  note "$renamed nets named as cells renamed"
}

# Partition clocks against the top's mean, on the routed wires
# The top's tree stage pads each partition's branch on placement estimates.
# On R15's routed top the column's registers came out some 120 ps later than
# estimated and the partitions' clk pins 30 to 60 ps later, which left the
# partitions' registers 62 to 96 ps ahead of the top's mean at SS. Each
# partition's branch head gets delay buffers (or loses its own pads) one at
# a time while that brings the worse of SS and FF nearer the mean, until
# both are within tolerance_ps. Only a level that places
# partitions (LDB_PARTITION_VIEW_SLOW set) has this step. It returns the
# number of branches changed.
#
# A stage that does not repair timing afterwards passes its setup and hold
# margins. A branch whose clk pin moves by D ps is then changed only where
# the paths that the move makes worse had more than D plus the margin
# before it, else it is put back as it was. A later clock costs setup on the
# paths launched in the partition and hold on those captured there, an
# earlier clock the reverse. In a trial on R17's top the pad taken out of
# u_nibble_5 at a tolerance of 10 ps cost its ctl_ input 12.7 ps of setup.
proc eco_partition_slack {name side direction} {
  if {$direction eq "launched"} {
    set ends [find_timing_paths -from [get_pins $name/clk] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
      -path_delay $side -group_path_count 1]
  }
  set slacks {}
  foreach end $ends {
    if {$direction eq "launched" || [get_name [get_property $end endpoint_clock]] eq "clk"} {
      lappend slacks [get_property $end slack]
    }
  }
  if {$slacks eq ""} {
    error "no $side path of clk $direction in $name"
  }
  tcl::mathfunc::min {*}$slacks
}

proc eco_balance_partition_clocks {tolerance_ps {margins {}}} {
  if {![info exists ::env(LDB_PARTITION_VIEW_SLOW)]} {
    return 0
  }
  source [file join $::eco_edits_dir clock_means.tcl]
  set block [ord::get_db_block]
  set ::ldb_insertion [list [view_insertion $::env(LDB_PARTITION_VIEW_SLOW)] \
    [view_insertion $::env(LDB_PARTITION_VIEW_FAST)]]
  set ::ldb_mean [register_mean]
  note [format "top registers' mean %.1f ps at SS, %.1f ps at FF" {*}$::ldb_mean]
  set pad_cell BUFx4f_ASAP7_75t_SL
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_nibble_* $name] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set feed [$block findInst clock_feed_$name]
    if {$feed eq "NULL"} {
      continue
    }
    lassign [partition_offsets $name] slow fast
    set before [list $slow $fast]

    # slack on the extracted wires, before any change
    if {$margins ne ""} {
      set slack [dict create]
      foreach direction {launched captured} {
        foreach side {max min} {
          dict set slack $direction $side [eco_partition_slack $name $side $direction]
        }
      }
    }

    # Pads taken out keep their instance and net until the branch is
    # accepted, so that a refused branch can be put back.
    set head [$feed findITerm A]
    set first_input [$head getNet]
    set added {}
    set removed {}
    for {set step 0} {$step < 16} {incr step} {
      if {max(abs($slow), abs($fast)) <= $tolerance_ps} {
        break
      }
      set input [$head getNet]
      # The corners can fall on both sides of the mean (R16's top: +0.0 ps
      # at SS and -32.0 ps at FF after four buffers). The side with the
      # larger offset decides; a step stays only if the worst corner gains.
      if {$slow + $fast < 0} {
        # early: one more buffer at the head of the branch, named past the
        # pads that an earlier stage left on it
        set index $step
        while {[$block findInst clock_delay_eco_${name}_$index] ne "NULL"} {
          incr index
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] \
          clock_delay_eco_${name}_$index]
        set net [odb::dbNet_create $block clock_delay_eco_${name}_${index}_net]
        $net setSigType CLOCK
        lassign [$feed getLocation] x y
        $pad setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
        $pad setPlacementStatus PLACED
        $head disconnect
        [$pad findITerm A] connect $input
        [$pad findITerm Y] connect $net
        $head connect $net
        lassign [partition_offsets $name] new_slow new_fast
        if {max(abs($new_slow), abs($new_fast)) >= max(abs($slow), abs($fast))} {
          $head disconnect
          $head connect $input
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $net
          break
        }
        lappend added $pad $net
      } elseif {$slow + $fast > 0} {
        # late: the branch's own first pad goes, if it has one
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
          break
        }
        set pad [$driver getInst]
        set upper [[$pad findITerm A] getNet]
        $head disconnect
        $head connect $upper
        [$pad findITerm A] disconnect
        lassign [partition_offsets $name] new_slow new_fast
        if {max(abs($new_slow), abs($new_fast)) >= max(abs($slow), abs($fast))} {
          [$pad findITerm A] connect $upper
          $head disconnect
          $head connect $input
          break
        }
        lappend removed $pad $input $upper
      } else {
        break
      }
      set slow $new_slow
      set fast $new_fast
    }
    set shift [expr {max(abs($slow - [lindex $before 0]), abs($fast - [lindex $before 1]))}]

    # Refusal
    set short ""
    if {$margins ne "" && $shift > 0.0} {
      lassign $margins setup_margin hold_margin
      if {$slow + $fast > [lindex $before 0] + [lindex $before 1]} {
        set checks [list launched max $setup_margin captured min $hold_margin]
      } else {
        set checks [list captured max $setup_margin launched min $hold_margin]
      }
      foreach {direction side margin} $checks {
        set have [dict get $slack $direction $side]
        if {$have <= $shift + $margin} {
          lappend short [format "%s of paths %s in it %.1f ps, %.1f ps needed" \
            [expr {$side eq "max" ? "setup" : "hold"}] $direction $have [expr {$shift + $margin}]]
        }
      }
    }
    if {$short ne ""} {
      $head disconnect
      $head connect $first_input
      foreach {pad input upper} $removed {
        if {[lsearch -exact $added $pad] < 0} {
          [$pad findITerm A] connect $upper
        }
      }
      foreach {pad net} $added {
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
      }
      note [format "%s: registers %+.1f / %+.1f ps from the mean at SS / FF on routed wires, a move of %.1f ps refused: %s" \
        $name {*}$before $shift [join $short "; "]]
      continue
    }
    foreach {pad input upper} $removed {
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $input
    }
    if {$shift > 0.0} {
      incr changed
    }
    note [format "%s: registers %+.1f / %+.1f ps from the mean at SS / FF on routed wires, %+.1f / %+.1f ps after %d delay buffers added and %d removed" \
      $name {*}$before $slow $fast [expr {[llength $added] / 2}] [expr {[llength $removed] / 3}]]
    if {$margins ne "" && $shift > 0.0} {
      note [format "%s: a move of %.1f ps accepted, slack before it %.1f / %.1f ps setup and %.1f / %.1f ps hold (launched / captured)" \
        $name $shift [dict get $slack launched max] [dict get $slack captured max] \
        [dict get $slack launched min] [dict get $slack captured min]]
    }
  }
  return $changed
}

# true if a master has a pin or an obstruction on the layer
proc eco_master_uses {layer master} {
  set key [list [$layer getName] [$master getName]]
  if {[info exists ::eco_master_layers($key)]} {
    return $::eco_master_layers($key)
  }
  set uses 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set uses 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set uses 1
        }
      }
    }
  }
  set ::eco_master_layers($key) $uses
  return $uses
}

# Supply stubs at stacked clock buffers
# Two heavily loaded clock buffers in adjacent rows share the rail between
# them, and
# their current leaves that rail through the one via stack of the nearest
# strap. In R16 the partition's worst VDD drop, 3.81 mV (0.544% against
# 0.5%), sat at two stacked BUFx24 of the register tree 0.2 um from a strap,
# while cells 1 um away read 2.2 mV less. Moving one buffer apart cost setup
# through its rerouted clock nets (R16). Instead, two M3 stubs over the pair
# join the shared rail to the neighbouring rails of the same net, reach_rails
# on each side, so that the pair draws through their via stacks too. Signal
# wires that cross a stub are left to the detailed router's repair passes,
# which reroute them around it.
proc eco_supply_stubs {reach_rails} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set via [$tech findVia VIA23]
  set half_width [expr {[$m3 getWidth] / 2}]
  set row_pitch [[lindex [$block getRows] 0] getSite]
  set row_height [$row_pitch getHeight]
  # M3 track positions
  set track_origin 0
  set track_step [$m3 getPitch]
  foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $m3} {
      lassign [$grid getGridPatternX 0] track_origin count track_step
    }
  }

  # large clock buffers
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx(16|24)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    # Only buffers with a heavy load: each load counts with its drive
    # strength (a BUFx24 input as 24, a register as 1), and the sum must
    # reach 100, as at the upper levels of a tree, whose loads are large
    # buffers. A leaf under 20 registers weighs about 20.
    set weight 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        if {[regexp {^BUFx(\d+)} [[[$load getInst] getMaster] getName] -> strength]} {
          incr weight $strength
        } else {
          incr weight
        }
      }
    }
    if {$weight >= 100} {
      lappend buffers $inst
    }
  }

  set stubs 0
  foreach lower $buffers {
    set low_box [$lower getBBox]
    foreach upper $buffers {
      set up_box [$upper getBBox]
      if {[$up_box yMin] != [$low_box yMax]} {
        continue
      }
      set x0 [expr {max([$low_box xMin], [$up_box xMin])}]
      set x1 [expr {min([$low_box xMax], [$up_box xMax])}]
      if {$x1 - $x0 < [ord::microns_to_dbu 0.5]} {
        continue
      }
      set rail_y [$up_box yMin]
      # the supply whose M2 rail runs along the shared edge
      set supply ""
      foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box yMin] <= $rail_y && [$box yMax] >= $rail_y
                && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
              set supply $net
            }
          }
        }
      }
      if {$supply eq ""} {
        note "supply stub at [$lower getName] and [$upper getName]: no rail found at y [ord::dbu_to_microns $rail_y] um"
        continue
      }
      # the same net's rails within reach, by their centres
      set rails {}
      set reach [expr {$reach_rails * 2 * $row_height + $row_height / 2}]
      foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($centre - $rail_y) <= $reach} {
              lappend rails $centre
            }
          }
        }
      }
      set rails [lsort -integer -unique $rails]
      if {[llength $rails] < 2} {
        continue
      }
      set bottom [expr {[lindex $rails 0] - 14}]
      set top [expr {[lindex $rails end] + 14}]
      # Cells that draw on M2 themselves (the flops' internal M2) may not
      # stand under a supply via, which the placement check holds as a
      # blocked layer: a stub stands only on a track whose every via falls
      # between cells without M2.
      set near {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 - 100 && [$box xMin] < $x1 + 100 && [$box yMax] > $bottom && [$box yMin] < $top
            && [eco_master_uses $m2 [$inst getMaster]]} {
          lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set tracks {}
      set first [expr {$track_origin + (($x0 - $track_origin + $track_step - 1) / $track_step) * $track_step}]
      for {set x $first} {$x <= $x1} {incr x $track_step} {
        set clear 1
        foreach box $near {
          lassign $box bx0 by0 bx1 by1
          if {$x + 14 > $bx0 && $x - 14 < $bx1 && $top > $by0 && $bottom < $by1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend tracks $x
        }
      }
      # two stubs, on the clear tracks nearest a third and two thirds of the
      # pair's common width and three tracks apart at least
      set placed {}
      foreach part {1 2} {
        set wanted [expr {$x0 + ($x1 - $x0) * $part / 3}]
        set best ""
        foreach x $tracks {
          set apart 1
          foreach other $placed {
            if {abs($x - $other) < 3 * $track_step} {
              set apart 0
            }
          }
          if {!$apart} {
            continue
          }
          if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
            set best $x
          }
        }
        if {$best ne ""} {
          lappend placed $best
        }
      }
      if {$placed eq ""} {
        note "supply stubs at [$lower getName] and [$upper getName]: no M3 track clear of cells with M2"
        continue
      }
      set swire [odb::dbSWire_create $supply ROUTED]
      foreach x $placed {
        odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top STRIPE
        foreach y $rails {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr stubs
      }
      note [format "supply stubs: %s shared by %s and %s at y %.3f um, joined to %d rails over %.2f um at x %s um" \
        [$supply getName] [$lower getName] [$upper getName] [ord::dbu_to_microns $rail_y] \
        [llength $rails] [ord::dbu_to_microns [expr {$top - $bottom}]] \
        [join [lmap x $placed {format %.3f [ord::dbu_to_microns $x]}] ", "]]
    }
  }
  note "$stubs supply stubs added"
}

# Output port slew
# Repair mends a slew against the limit at the driver's own pin and not
# against a tighter limit that a port sets at the net's far end, so a weak
# cell at an output port stays: R17's first ECO left 78 output ports over
# 90 ps, up to 219 ps at dphy_mdq_code[5], driven by an HB3xp67 that hold
# repair had put 27 um from the pin (its hold slack at the port read
# 110 ps). The driver of each such port takes the smallest buffer that
# brings the port's edge 5 ps under the limit and keeps the port's hold
# and setup margins.
proc eco_port_slew {port} {
  expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}
proc eco_output_port_slew {limit_ps hold_margin_ps setup_margin_ps cells} {
  set block [ord::get_db_block]
  set fixed 0
  set left 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set slew [eco_port_slew $port]
    if {$slew <= $limit_ps - 5.0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      incr left
      note [format "output port %s: %.1f ps, driven by no buffer" [$bterm getName] $slew]
      continue
    }
    set master [[$driver getMaster] getName]
    set setup_floor [expr {min($setup_margin_ps, [get_property $port slack_max])}]
    set chosen ""
    foreach cell $cells {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      if {[eco_port_slew $port] <= $limit_ps - 5.0 && [get_property $port slack_min] >= $hold_margin_ps
          && [get_property $port slack_max] >= $setup_floor} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      incr left
      note [format "output port %s: %.1f ps, no buffer at %s meets %.0f ps" [$bterm getName] $slew \
        [$driver getName] [expr {$limit_ps - 5.0}]]
    } else {
      incr fixed
      note [format "output port %s: %s %s to %s, %.1f to %.1f ps, hold slack %.1f ps" [$bterm getName] \
        [$driver getName] $master $chosen $slew [eco_port_slew $port] [get_property $port slack_min]]
    }
  }
  note "output ports: $fixed drivers resized for slew, $left left"
}

# Data slew at the design limit
# Repair reads a driver's slew against the kit's limit at its own pin, and
# left nets over the design's 160 ps (set_max_transition in the constraints)
# in the partition's three rounds of the first trial with that limit: an
# INVx1 and a NAND2x1 near the north edge drove 10 fF of routed wire at 164
# and 165 ps, with 167 ps at the far pin. The driver of each net with a pin
# within margin_ps of the limit takes the next drive of its own family and
# threshold voltage that brings every pin of the net under limit - margin,
# while the driver's pins keep the hold margin and the setup margin (or the
# slack that they had, if less). Clock nets are left to the tree.
proc eco_slew_family {master} {
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> family drive fast suffix]} {
    return ""
  }
  return [list $family [expr {[string map {p .} [regsub {^p} $drive 0p]]}] $suffix]
}
proc eco_slew_allowed {master} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 1
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}
proc eco_pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc eco_pins_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {eco_pin_slew $pin}]
}
proc eco_slew_resize {limit_ps margin_ps hold_margin_ps setup_margin_ps} {
  set target [expr {$limit_ps - $margin_ps}]
  # the driving instance of each signal net with a pin over the target
  set drivers [dict create]
  set others [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[eco_pin_slew $pin] <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      dict set others [get_full_name $pin] [eco_pin_slew $pin]
      continue
    }
    set driven 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isBlock]} {
        dict set drivers [[$term getInst] getName] [list $term [get_nets -of_objects $pin]]
        set driven 1
      }
    }
    if {!$driven} {
      dict set others [get_full_name $pin] [eco_pin_slew $pin]
    }
  }
  # pins on clock nets and on nets driven by a port or a partition
  dict for {name slew} $others {
    note [format "slew at %s: %.1f ps, on a clock net or without a cell driving it" $name $slew]
  }
  # the allowed masters of each family and threshold voltage, with their drive
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set key [eco_slew_family $name]
      if {$key ne "" && [eco_slew_allowed $name]} {
        lassign $key family drive suffix
        dict lappend families $family$suffix [list $drive $name]
      }
    }
  }
  set fixed 0
  set left 0
  dict for {name entry} $drivers {
    lassign $entry term net
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pins [get_pins -of_objects $net]
    set out [get_pins -of_objects $net -filter "direction == output"]
    set before [eco_pins_slew $pins]
    set setup_floor [expr {min($setup_margin_ps, [get_property $out slack_max])}]
    set hold_floor [expr {min($hold_margin_ps, [get_property $out slack_min])}]
    set chosen ""
    set key [eco_slew_family $master]
    if {$key ne "" && [dict exists $families [lindex $key 0][lindex $key 2]]} {
      lassign $key family drive suffix
      foreach candidate [lsort -real -index 0 [dict get $families $family$suffix]] {
        lassign $candidate size cell
        if {$size <= $drive} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set after [eco_pins_slew $pins]
        if {$after <= $target && [get_property $out slack_max] >= $setup_floor
            && [get_property $out slack_min] >= $hold_floor} {
          set chosen $cell
          break
        }
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr left
      note [format "slew on %s: %.1f ps, no larger cell than %s %s meets %.0f ps" \
        [get_full_name $net] $before $name $master $target]
    } else {
      incr fixed
      note [format "slew on %s: %s from %s to %s, %.1f to %.1f ps" [get_full_name $net] $name $master \
        $chosen $before $after]
    }
  }
  note "data slew: $fixed drivers resized, $left left, [dict size $others] pins on other nets"
}
