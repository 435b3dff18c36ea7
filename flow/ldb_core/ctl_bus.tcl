# ctl_ bus repeaters

# Each partition has its own copy of every ctl_ bit, registered in the
# column. Left to placement repair, the copies for the far partitions were
# driven over up to 450 um by one or two small buffers stranded over the
# partitions, and missed setup by 39 ps in sign-off (R13). Here every copy
# gets one repeater in each channel that it crosses, beside the ctl_ pins of
# the partition east of that channel, so each segment spans one partition
# and its channel (about 79 um, over the partition on M6 and M7). The
# column's drivers take the first segment from the channel west of
# u_nibble_0, which the column abuts.
#
# Neither the repeaters nor their nets are dont_touch, and the top's repair
# keeps every buffer (SKIP_BUFFER_REMOVAL), so repair can size the column's
# drivers and the repeaters and add hold delay. R14 held both: its small
# column inverters left edges of up to 674 ps at the first repeaters, and
# its BUFx4f took 80 to 113 ps a segment at SS with 20 to 32 fF of wire and
# pin, 518 ps in all from the column's register to u_nibble_5 against the
# partitions' budget of 450 ps. BUFx12f has three times the drive for
# 2.3 fF of input. Held repeaters on free nets stop repair at global
# routing (RSZ-3006 on a dont_touch load), and a repeater of every copy in
# the column's channel as well put 354 of them into the column, where
# global routing did not converge.
set block [ord::get_db_block]
set repeater BUFx12f_ASAP7_75t_L
set channel_offset 3.0

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# partitions west to east
set partitions [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]]

# placement buffers on the way back to the column's driver come out
set removed 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {![string match ctl_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [output_of $net]
    while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      set loads [lmap load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load
      }]
      foreach load $loads {
        $load disconnect
        $load connect $upstream
      }
      odb::dbInst_destroy $buffer
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
      set net $upstream
      set driver [output_of $net]
    }
  }
}

# The removals above leave the estimator with stale nets.
estimate_parasitics -placement

# repeaters from the far end back towards the column
set added 0
set index 0
set repeaters {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match ctl_* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set load "[$partition getName]/$pin_name"
    set load_term $iterm
    for {set hop $index} {$hop >= 1} {incr hop -1} {
      set beside [lindex $partitions $hop]
      set box [[$beside findITerm $pin_name] getBBox]
      set x [expr {[ord::dbu_to_microns [[$beside getBBox] xMin]] - $channel_offset}]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set name "ctl_repeater_${hop}_[$partition getName]_[regsub -all {[\[\]]} $pin_name _]"
      insert_buffer -buffer_cell $repeater -load_pins [get_pins $load] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer numbers the names that it is given, so the names are
      # set once every repeater stands
      set inst [[output_of [$load_term getNet]] getInst]
      lappend repeaters $inst $name
      set load "[$inst getName]/A"
      set load_term [$inst findITerm A]
      incr added
    }
  }
  incr index
}
global_connect
foreach {inst name} $repeaters {
  $inst rename $name
}
utl::report "ctl_ bus: $added repeaters in the channels, $removed placement buffers removed"
