# Top clock trunk, ahead of the column's own tree

# The partitions' registers sit some 330 ps (SS) behind their clk pins, so the
# top's registers have to be clocked that much after the partitions' pins. The
# clock runs east from the clk port along the row (the early trunk), feeding
# each partition from the channel west of it, and then back west (the late
# trunk) to the column, whose registers get a tree of their own. The spare
# flops in the channels and port rows hang on the late trunk in small
# clusters. cts_post.tcl pads each branch to the registers' mean arrival.
set block [ord::get_db_block]

# trunk nets route over the partitions, which take M1 to M5
set_routing_layers -clock M6-M7

# A net never takes the name of a cell: SPEF names a net's inner nodes
# NET:N, which the reader takes for a pin of a cell of that name, and R15's
# routed top lost the wires of all 154 trunk and pad nets that way (their
# loads read 2 to 5 fF instead of some 30).
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc center {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# partitions west to east, and the channel west of each
set partitions [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [lmap inst [$block getInsts] {
  if {![string match u_nibble_* [$inst getName]]} continue
  set inst
}]]
set gap [ord::dbu_to_microns [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMax]}]]
set channels [lmap inst $partitions {
  expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $gap / 2}
}]
set core [$block getCoreArea]
set bottom [ord::dbu_to_microns [$core yMin]]
set height [ord::dbu_to_microns [$core dy]]

# The trunks stand in the channels above and below the band of ctl_ pins
# and repeaters at mid-height, each midway between two pairs of the grid's
# M6 straps (pitch 5.4 um, the pair's middle 0.849 um above the core's
# bottom; flow/ldb_core/pdn.tcl). A trunk on a strap pair was taken by
# global routing down to M2 below the partitions in a trial on R25's top
# (150 um of wire for a 79 um hop).
proc between_straps {bottom y} {
  set pitch 5.4
  set base [expr {$bottom + 0.513 + 0.336 + $pitch / 2.0}]
  expr {$base + round(($y - $base) / $pitch) * $pitch}
}
set early_y [between_straps $bottom [expr {$bottom + 0.75 * $height}]]
set late_y [between_straps $bottom [expr {$bottom + 0.25 * $height}]]
set trunk_cell BUFx12f_ASAP7_75t_L

# The late trunk turns back west at the channel west of this partition
# (counted from 0 in the west). The column's registers then sit behind
# turn + 1 early and turn + 1 late hops instead of all twelve, so that less
# of their delay is wire, which slows down less from FF to SS than the
# partitions' own trees (design review row 6.8).
set turn 3

# sinks of the clock port
set clock [$block findNet clk]
set column_sinks {}
set spare_sinks {}
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [center [$iterm getBBox]] x y
  if {$x < [lindex $channels 0]} {
    lappend column_sinks $iterm
  } else {
    lappend spare_sinks [list $iterm $x $y]
  }
}

# root beside the clk port
lassign [center [[$block findBTerm clk] getBBox]] port_x port_y
set driven [clock_net clock_root]
clock_buffer clock_root $trunk_cell [expr {$port_x + 1.5}] $port_y $clock $driven

# early trunk and partition feeds
# Each feed buffer stands just above the partition's clk pin, out of the
# ctl_ band. Its input is the net that cts_post.tcl pads.
set early {}
foreach inst $partitions x $channels {
  set name [$inst getName]
  set net [clock_net clock_early_$name]
  clock_buffer clock_early_$name $trunk_cell $x $early_y $driven $net
  set driven $net
  dict set early $x $net

  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set feed [clock_net clock_$name]
  $pin disconnect
  $pin connect $feed
  clock_buffer clock_feed_$name $trunk_cell [expr {$pin_x - 1.5}] [expr {$pin_y + 3.0}] $driven $feed
}

# late trunk, from the turn back west
set late {}
set driven [dict get $early [lindex $channels $turn]]
foreach inst [lreverse [lrange $partitions 0 $turn]] x [lreverse [lrange $channels 0 $turn]] {
  set name [$inst getName]
  set net [clock_net clock_late_$name]
  clock_buffer clock_late_$name $trunk_cell $x $late_y $driven $net
  set driven $net
  dict set late $x $net
}
# east of the turn the spare clusters hang on the early trunk
foreach x [lrange $channels [expr {$turn + 1}] end] {
  dict set late $x [dict get $early $x]
}

# column tree root
# Its input is padded by cts_post.tcl, and clock_tree_synthesis builds the
# column's tree below it (CTS_ARGS -clk_nets clock_column_net).
set column [clock_net clock_column]
clock_buffer clock_column_root $trunk_cell [expr {[lindex $channels 0] - $gap / 2 - 1.0}] [expr {$bottom + 0.5 * $height}] \
  $driven $column
foreach iterm $column_sinks {
  $iterm disconnect
  $iterm connect $column
}

# spare clusters
# Spare flops stand in pairs in the channels and port rows, too far apart for
# one net. Sinks within 12 um of a cluster's first sink share a leaf buffer,
# and the leaves nearest a channel share that channel's spare node. A node
# drives its leaves over the channel and along the port rows: as BUFx4f it
# left 164 to 186 ps at 40 leaf inputs after global routing, against the
# 160 ps data-slew limit, so it is a BUFx12f like the trunk's buffers.
set spare_sinks [lsort -real -index 1 $spare_sinks]
set clusters {}
while {[llength $spare_sinks]} {
  lassign [lindex $spare_sinks 0] first first_x first_y
  set cluster {}
  set rest {}
  foreach sink $spare_sinks {
    lassign $sink iterm x y
    if {abs($x - $first_x) <= 12.0 && abs($y - $first_y) <= 12.0} {
      lappend cluster $sink
    } else {
      lappend rest $sink
    }
  }
  lappend clusters $cluster
  set spare_sinks $rest
}

set nodes {}
set index 0
foreach cluster $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $cluster {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  set nearest [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $x) < abs($nearest - $x)} {
      set nearest $channel
    }
  }
  if {![dict exists $nodes $nearest]} {
    set node [clock_net clock_spare_[llength $nodes]]
    clock_buffer clock_spare_[llength $nodes] $trunk_cell $nearest [expr {$late_y + 3.0}] \
      [dict get $late $nearest] $node
    dict set nodes $nearest $node
  }
  set leaf [clock_net clock_spare_leaf_$index]
  clock_buffer clock_spare_leaf_$index BUFx4f_ASAP7_75t_L $x $y [dict get $nodes $nearest] $leaf
  foreach sink $cluster {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  incr index
}
utl::report "clock trunk: [llength $partitions] partition feeds, [llength $column_sinks] column sinks,\
  [llength $clusters] spare clusters on [dict size $nodes] channel nodes"

global_connect
