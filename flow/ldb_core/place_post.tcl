# After global placement: ctl_ repeaters, spares, then scan chains

source $::env(LDB_ROOT)/flow/ldb_core/ctl_bus.tcl

# Spare groups
# Every top cell needs a complete group within 20 um. The grid covers the
# logic column, and its groups join the column's fence. Port buffers, ctl_
# repeaters and repair buffers stand in the channels and in the rows of
# 2.16 um south and north of the partitions, most of them added after this
# hook, so each channel and each row gets a line of groups over its whole
# length, one at least every 27 um. No point of a channel is then more than
# 14.3 um from a group, and no point of a row more than 13.4 um, which leaves
# room for legalization. The rows are only five or six cell rows high, so
# their groups lie in one. The strip of 2.2 um east of the last partition is
# too narrow for a group, and only its ends are in reach of the rows' groups,
# so its rows come out here, with their tap cells, before any cell is
# legalized: in R21 repair put four buffers into it, 23.9 to 58.2 um from
# the nearest group. Its ends, in the rows south and north of the
# partitions, stay.
# The 72 groups take about 100 um2, which brings the whole core's spares to
# about 1.6% of its cell area against the cap of 3%.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set pitch 27.0

proc box_microns {box} {
  return [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
}

set column {}
foreach region [$block getRegions] {
  if {[$region getName] eq "top_logic"} {
    set column [box_microns [lindex [$region getBoundaries] 0]]
  }
}
if {$column eq ""} {
  utl::error FLW 22 "No top_logic region for the spare grid"
}
set ::ldb_spare_grid_area $column
set ::ldb_spare_pitch 24.0

# a channel west of each partition, then the rows south and north
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [box_microns [$inst getBBox]]
  }
}
# rows and tap cells of the east strip, beside the last partition
set last_right 0
set last_bottom 0
set last_top 0
foreach partition $partitions {
  lassign $partition left bottom right top
  if {$right > $last_right} {
    lassign [list $right $bottom $top] last_right last_bottom last_top
  }
}
set strip [list [ord::microns_to_dbu $last_right] [ord::microns_to_dbu $last_bottom] \
  [$core xMax] [ord::microns_to_dbu $last_top]]
proc in_strip {box strip} {
  lassign $strip x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
set strip_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_strip [$inst getBBox] $strip]} {
    odb::dbInst_destroy $inst
    incr strip_taps
  }
}
set strip_rows 0
foreach row [$block getRows] {
  if {[in_strip [$row getBBox] $strip]} {
    odb::dbRow_destroy $row
    incr strip_rows
  }
}
if {$strip_rows == 0} {
  utl::error FLW 23 "No row found in the strip east of the last partition"
}
utl::report "east strip: $strip_rows rows and $strip_taps tap cells removed"

set ::ldb_spare_regions {}
set west [lindex $column 2]
set south_row_top $core_top
set north_row_bottom $core_bottom
foreach partition [lsort -real -index 0 $partitions] {
  lassign $partition left bottom right top
  lappend ::ldb_spare_regions [list $west $core_bottom $left $core_top $pitch 2]
  set west $right
  set south_row_top [expr {min($south_row_top, $bottom)}]
  set north_row_bottom [expr {max($north_row_bottom, $top)}]
}
lappend ::ldb_spare_regions [list [lindex $column 2] $core_bottom $core_right $south_row_top $pitch 1] \
  [list [lindex $column 2] $north_row_bottom $core_right $core_top $pitch 1]

source $::env(LDB_ROOT)/flow/common/spares.tcl
source $::env(LDB_ROOT)/flow/common/scan_stitch.tcl
source $::env(LDB_ROOT)/flow/ldb_core/scan_tail.tcl
