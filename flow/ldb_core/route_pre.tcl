# Ahead of the top's global route: the critical ctl_ copies on wide wires
#
# Each ctl_ copy runs from the column to its partition through one repeater
# in every channel (flow/ldb_core/ctl_bus.tcl), each segment about 79 um,
# most of it over a partition, where only M6 and M7 are free. At the
# default width the copy of ctl_mpr_rd into u_nibble_5 was slow enough on
# R27's top that repair at global routing put two wire buffers on it
# (86 ps), and setup missed there by 63.6 ps after the wire stage; the
# wire stage widens single nets only for their edges, after the fact.
#
# Here the copies with the least setup slack at their partition's pin, on
# the tree stage's database with placement estimates, are routed from the
# start with M6 and M7 at 0.16 um (the rule ldb_wide, the next width that
# the kit's width table allows), every segment from the column's driver to
# the pin. Global routing reserves the width, and its estimate divides the
# layers' resistance by it. Every copy cannot take it: with all 1,220 bus
# nets wide, global routing of this top disabled the rule on 130 nets to
# reduce congestion and went on through further rounds of overflow
# iterations (R21's trial likewise), and with the 649 nets of the copies
# into u_nibble_4 and u_nibble_5 it still ran a second round: over
# u_nibble_0 only M6 runs east to west, and the bus alone has some 300
# copies there. On this top's tree stage the copies of ctl_mpr_rd into
# u_nibble_5 and u_nibble_4 have +36.3 and +46.3 ps, and the next ones
# +93.3 ps and more.
set block [ord::get_db_block]
if {[$block findNonDefaultRule ldb_wide] eq "NULL"} {
  create_ndr -name ldb_wide -width {M6:M7 0.16}
}
set slack_limit 120.0
set most_copies 40

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set copies {}
set unchecked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match ctl_* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins [$inst getName]/$pin_name] -path_delay max] 0]
    # a pin whose view has no check arc ends no path
    if {$path eq ""} {
      incr unchecked
      continue
    }
    lappend copies [list [get_property $path slack] $iterm]
  }
}
if {[llength $copies] == 0} {
  utl::error FLW 32 "no ctl_ pin of a partition found"
}

# each chosen copy, from the pin back through the repeaters to the column
set nets {}
set chosen 0
foreach copy [lsort -real -index 0 $copies] {
  lassign $copy slack iterm
  if {$slack > $slack_limit || $chosen >= $most_copies} {
    break
  }
  incr chosen
  set net [$iterm getNet]
  set segments 0
  while {$net ne "NULL"} {
    dict set nets [$net getName] 1
    incr segments
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ctl_repeater_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::report [format "ctl_ bus: %s/%s, setup slack %.1f ps, %d segments wide" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack $segments]
}
foreach name [dict keys $nets] {
  assign_ndr -ndr ldb_wide -net $name
}
utl::report "ctl_ bus: [llength $copies] partition pins timed ($unchecked without a check), $chosen copies with less than\
  $slack_limit ps, [dict size $nets] nets routed with wide M6 and M7"
