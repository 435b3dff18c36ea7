# Ahead of the top's global route: the ctl_ bus on wide wires
#
# Each ctl_ copy runs from the column to its partition through one repeater
# in every channel (flow/ldb_core/ctl_bus.tcl), each segment about 79 um,
# most of it over a partition, where only M6 and M7 are free. At the
# default width those segments were slow enough that repair at global
# routing put wire buffers on them (R27: two on the copy of ctl_mpr_rd into
# u_nibble_5, 86 ps, and setup missed there by 63.6 ps), and three inputs
# of the bus stood over the 160 ps edge limit after the wire stage (up to
# 167.2 ps at the repeaters' inputs). The wire stage widened such nets on
# M6 and M7 one at a time, after the fact; here every segment of the bus,
# from the column's driver to the partition's pin, is routed from the
# start with M6 and M7 at 0.16 um, the next width that the kit's width
# table allows (design review row 6.9). Global routing reserves the width,
# and its estimate divides the layers' resistance by it. The wire stage
# uses the same rule.
set block [ord::get_db_block]
if {[$block findNonDefaultRule ldb_wide] eq "NULL"} {
  create_ndr -name ldb_wide -width {M6:M7 0.16}
}
# Only the copies into the two far partitions, u_nibble_4 and u_nibble_5,
# take the rule: their paths are the top's longest (setup into u_nibble_5
# missed on R27's top, and into u_nibble_4 was the worst path of R18 and
# R19). With every copy wide (1,220 nets), global routing on this top's
# tree-stage database disabled the rule on 130 nets to reduce congestion
# and went on through further rounds of overflow iterations: over
# u_nibble_0, where only M6 runs east to west, the bus alone has some 300
# copies. The far copies are about 120 over each of the first four
# partitions.
set wide_from 4
set bus_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ctl_repeater_[0-9]+_u_nibble_([0-9]+)_} [$inst getName] -> partition]} {
    continue
  }
  if {$partition < $wide_from} {
    continue
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set bus_nets [$net getName] 1
    }
  }
}
if {[dict size $bus_nets] == 0} {
  utl::error FLW 31 "no ctl_ repeater nets found for the wide rule"
}
foreach name [dict keys $bus_nets] {
  assign_ndr -ndr ldb_wide -net $name
}
utl::report "ctl_ bus: [dict size $bus_nets] nets routed with wide M6 and M7"
