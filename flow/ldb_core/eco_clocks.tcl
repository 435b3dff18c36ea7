# Partition clocks at the top on routed wires: the top's ECO stage
# (flow/common/eco.tcl, through its level hook PRE_GLOBAL_ROUTE_TCL, which
# the top sets for that stage alone) and its wire stage
# (flow/ldb_core/eco_wire.tcl) read this file after
# flow/common/eco_edits.tcl, whose eco_balance_partition_clocks it replaces
# and whose eco_partition_slack it uses. The partition has no such step, so
# its flow does not read this file.

# Partition clocks against the top's mean, on the routed wires
# The top's tree stage pads each partition's branch on placement estimates.
# Routing moves them: on the first routed top with the turned trunk (R27)
# the column's registers came out some 50 ps later than estimated and every
# partition's registers 9 to 53 ps early at SS and 26 to 68 ps at FF.
#
# Each branch is mended by the step, one at a time, that best brings the
# worse of SS and FF nearer the mean, until both are within tolerance_ps
# or no step helps:
# - a delay buffer between the branch's feed and the partition's clk pin
#   (BUFx12f_SL, BUFx4f_SL or BUFx2_SL, the first slowing down least from FF
#   to SS), or the last such buffer taken out again;
# - another threshold voltage (SL, L or R) for one of the branch's pads,
#   which keeps its routed wires. An R pad is slower at SS by about three
#   times what it is at FF, an SL one faster, so that a swap moves SS
#   against FF.
# Only the short net to the clk pin changes its wires, so the measure keeps
# the routed parasitics of the rest of the branch; a buffer put ahead of
# the feed left its input net without parasitics and misread the step (R27).
# Only a level that places partitions (LDB_PARTITION_VIEW_SLOW set) has
# this step. It returns the number of branches changed. kinds limits the
# steps: the wire stage ends with swaps alone, which need no new wires, so
# that what the step measures is what the routed database holds.
#
# A stage that does not repair timing afterwards passes its setup and hold
# margins. A branch whose clk pin moves by D ps is then changed only where
# the paths that the move makes worse had more than D plus the margin
# before it, else it is put back as it was. A later clock costs setup on the
# paths launched in the partition and hold on those captured there, an
# earlier clock the reverse. In a trial on R17's top the pad taken out of
# u_nibble_5 at a tolerance of 10 ps cost its ctl_ input 12.7 ps of setup.
proc eco_clock_score {offsets} {
  lassign $offsets slow fast
  expr {max(abs($slow), abs($fast)) + 0.01 * (abs($slow) + abs($fast))}
}

# the pads of a partition's branch: the tree stage's and this step's
proc eco_branch_pads {name} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_clock_feed_${name}_* [$inst getName]] ||
        [string match clock_delay_eco_${name}_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  return $pads
}

proc eco_flavour {master flavour} {
  regsub {_(SL|L|R)$} $master _$flavour other
  if {$other eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# A delay buffer between the clk pin of partition name and its driver;
# returns the buffer
proc eco_clock_pad_add {name cell} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  set input [$pin getNet]
  set driver [[$input getFirstOutput] getInst]
  set index 0
  while {[$block findInst clock_delay_eco_${name}_$index] ne "NULL" ||
         [$block findNet clock_delay_eco_${name}_${index}_net] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_eco_${name}_$index]
  set net [odb::dbNet_create $block clock_delay_eco_${name}_${index}_net]
  $net setSigType CLOCK
  # 1.08 um is four rows, so the driver's row and the buffer's have the
  # same orientation; left in R0 on an MX row, a buffer that legalization
  # did not move kept its supply pins off the rails (R27's final report,
  # PSM-0069).
  lassign [$driver getLocation] x y
  $pad setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
  $pad setOrient [$driver getOrient]
  $pad setPlacementStatus PLACED
  $pin disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  $pin connect $net
  return $pad
}

# the buffer that drives the clk pin, if this step put it there; "" if not
proc eco_clock_pad_last {name} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  set pad [[[$pin getNet] getFirstOutput] getInst]
  if {![string match clock_delay_eco_${name}_* [$pad getName]]} {
    return ""
  }
  return $pad
}

proc eco_clock_pad_remove {name pad} {
  set pin [[[ord::get_db_block] findInst $name] findITerm clk]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# The column's own pads first, in the stage that repairs afterwards. An R
# pad is slower than an L one by about three times as much at SS as at FF
# (R27's routed top: all eight column pads from L to R moved the mean by
# +46.5 ps at SS and +14.7 ps at FF), so R pads in the column move every
# partition early at SS against FF, which the branches' delay buffers
# (slowing down 1.44 times from FF to SS) then take back. The number of
# column pads in R is the one for which the branches are predicted to end
# nearest the mean, each with its best number of buffers.
proc eco_balance_column {cell} {
  set block [ord::get_db_block]
  set pads [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clock_delay_column_* [$inst getName]]} continue
    $inst getName
  }]]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[string match u_nibble_* [$inst getName]] && [[$inst getMaster] isBlock] &&
        [$block findInst clock_feed_[$inst getName]] ne "NULL"} {
      lappend partitions [$inst getName]
    }
  }
  if {![llength $pads] || ![llength $partitions]} {
    return
  }
  # each branch's buffer delay, by trial
  set delays [dict create]
  foreach name $partitions {
    lassign [partition_offsets $name] slow fast
    set pad [eco_clock_pad_add $name $cell]
    lassign [partition_offsets $name] trial_slow trial_fast
    eco_clock_pad_remove $name $pad
    dict set delays $name [list [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]]
  }
  set masters [lmap pad $pads {[[$block findInst $pad] getMaster] getName}]
  set best_count 0
  set best_score 1e9
  for {set count 0} {$count <= [llength $pads]} {incr count} {
    foreach pad $pads master $masters index [lsearch -all $pads *] {
      set flavour [expr {$index < $count ? "R" : [regsub {.*_} $master {}]}]
      set other [eco_flavour $master $flavour]
      [$block findInst $pad] swapMaster [[ord::get_db] findMaster [expr {$other eq "" ? $master : $other}]]
    }
    set ::ldb_mean [register_mean]
    set worst 0.0
    foreach name $partitions {
      lassign [partition_offsets $name] slow fast
      lassign [dict get $delays $name] add_slow add_fast
      set branch 1e9
      for {set adds 0} {$adds <= 12} {incr adds} {
        set branch [expr {min($branch, [eco_clock_score [list [expr {$slow + $adds * $add_slow}] \
          [expr {$fast + $adds * $add_fast}]]])}]
      }
      set worst [expr {max($worst, $branch)}]
    }
    if {$worst < $best_score - 0.5} {
      set best_score $worst
      set best_count $count
    }
  }
  foreach pad $pads master $masters index [lsearch -all $pads *] {
    set other [eco_flavour $master R]
    [$block findInst $pad] swapMaster [[ord::get_db] findMaster \
      [expr {$index < $best_count && $other ne "" ? $other : $master}]]
  }
  set ::ldb_mean [register_mean]
  note [format "column: %d of %d pads in R, predicted worst branch %.1f ps; top registers' mean %.1f ps at SS, %.1f ps at FF" \
    $best_count [llength $pads] $best_score {*}$::ldb_mean]
}

proc eco_balance_partition_clocks {tolerance_ps {margins {}} {kinds {add remove swap}}} {
  if {![info exists ::env(LDB_PARTITION_VIEW_SLOW)]} {
    return 0
  }
  source [file join $::eco_edits_dir clock_means.tcl]
  set block [ord::get_db_block]
  set ::ldb_insertion [list [view_insertion $::env(LDB_PARTITION_VIEW_SLOW)] \
    [view_insertion $::env(LDB_PARTITION_VIEW_FAST)]]
  set ::ldb_mean [register_mean]
  note [format "top registers' mean %.1f ps at SS, %.1f ps at FF" {*}$::ldb_mean]
  set pad_cells {BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  set changed 0
  if {$margins eq ""} {
    eco_balance_column [lindex $pad_cells 0]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_nibble_* $name] || ![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$block findInst clock_feed_$name] eq "NULL"} {
      continue
    }
    set before [partition_offsets $name]
    lassign $before slow fast

    # slack on the extracted wires, before any change
    if {$margins ne ""} {
      set slack [dict create]
      foreach direction {launched captured} {
        foreach side {max min} {
          dict set slack $direction $side [eco_partition_slack $name $side $direction]
        }
      }
    }

    # Each step is tried and taken back, and the best is then made. The
    # journal holds what was made, so that a refused branch can be put back.
    set journal {}
    set score [eco_clock_score $before]
    for {set step 0} {$step < 24} {incr step} {
      if {max(abs($slow), abs($fast)) <= $tolerance_ps} {
        break
      }
      set best ""
      set best_score [expr {$score - 0.2}]
      foreach cell [expr {"add" in $kinds ? $pad_cells : {}}] {
        set pad [eco_clock_pad_add $name $cell]
        set trial [eco_clock_score [partition_offsets $name]]
        eco_clock_pad_remove $name $pad
        if {$trial < $best_score} {
          set best_score $trial
          set best [list add $cell]
        }
      }
      # The last buffer is tried out by taking the pin off it and put back
      # the same way, so that it keeps its place: one destroyed and made
      # again stood unlegalized in R0 on an MX row in R27's wire stage, with
      # its supply pins off the rails.
      set last [eco_clock_pad_last $name]
      if {$last ne "" && "remove" in $kinds} {
        set pin [$inst findITerm clk]
        set output [$pin getNet]
        $pin disconnect
        $pin connect [[$last findITerm A] getNet]
        set trial [eco_clock_score [partition_offsets $name]]
        $pin disconnect
        $pin connect $output
        if {$trial < $best_score} {
          set best_score $trial
          set best [list remove]
        }
      }
      foreach pad [expr {"swap" in $kinds ? [eco_branch_pads $name] : {}}] {
        set master [[$pad getMaster] getName]
        foreach flavour {SL L R} {
          set other [eco_flavour $master $flavour]
          if {$other eq ""} {
            continue
          }
          $pad swapMaster [[ord::get_db] findMaster $other]
          set trial [eco_clock_score [partition_offsets $name]]
          $pad swapMaster [[ord::get_db] findMaster $master]
          if {$trial < $best_score} {
            set best_score $trial
            set best [list swap [$pad getName] $master $other]
          }
        }
      }
      if {$best eq ""} {
        break
      }
      switch [lindex $best 0] {
        add {
          set pad [eco_clock_pad_add $name [lindex $best 1]]
          lappend journal [list add [$pad getName]]
        }
        remove {
          set pad [eco_clock_pad_last $name]
          lappend journal [list remove [[$pad getMaster] getName]]
          eco_clock_pad_remove $name $pad
        }
        swap {
          lassign $best kind pad_name master other
          [$block findInst $pad_name] swapMaster [[ord::get_db] findMaster $other]
          lappend journal $best
        }
      }
      lassign [partition_offsets $name] slow fast
      set score [eco_clock_score [list $slow $fast]]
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
    set counts [dict create add 0 remove 0 swap 0]
    foreach entry $journal {
      dict incr counts [lindex $entry 0]
    }
    if {$short ne ""} {
      foreach entry [lreverse $journal] {
        switch [lindex $entry 0] {
          add {
            eco_clock_pad_remove $name [$block findInst [lindex $entry 1]]
          }
          remove {
            eco_clock_pad_add $name [lindex $entry 1]
          }
          swap {
            [$block findInst [lindex $entry 1]] swapMaster [[ord::get_db] findMaster [lindex $entry 2]]
          }
        }
      }
      note [format "%s: registers %+.1f / %+.1f ps from the mean at SS / FF on routed wires, a move of %.1f ps refused: %s" \
        $name {*}$before $shift [join $short "; "]]
      continue
    }
    if {$shift > 0.0} {
      incr changed
    }
    note [format "%s: registers %+.1f / %+.1f ps from the mean at SS / FF on routed wires, %+.1f / %+.1f ps after %d delay buffers added, %d taken out and %d pads given another threshold voltage" \
      $name {*}$before $slow $fast [dict get $counts add] [dict get $counts remove] [dict get $counts swap]]
    if {$margins ne "" && $shift > 0.0} {
      note [format "%s: a move of %.1f ps accepted, slack before it %.1f / %.1f ps setup and %.1f / %.1f ps hold (launched / captured)" \
        $name $shift [dict get $slack launched max] [dict get $slack captured max] \
        [dict get $slack launched min] [dict get $slack captured min]]
    }
  }
  return $changed
}
