# Rows east of the maps' halo come out once the grid stands

# No row reaches past the maps' west halo, in the strips above and below the
# SRAM stack as in the gap between the maps (flow/ldb_nibble/macros.tcl).
# With rows in the strips, the eye-analysis lanes whose inputs come across
# the stack put logic on both sides of the maps, and their routed nets ran
# 150 to 200 ps against the 160 ps data-slew limit (design review row 6.2).
# The rows go after the grid is built, because the M1 and M2 rails under
# them are what joins the M5 straps over the maps to the rest of the grid:
# with the rows cut before the grid, the straps and both SRAMs' supply pins
# were cut off from it (PSM-0069 in the first trial). The tap cells east of
# the cut go with their rows; every row keeps its taps at 25 um from its
# west end, so each cell stays within 25 um of a tap.
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
set width [[[$block findInst [get_full_name [get_cells -hierarchical *u_host_eye_map*u_ram]]] getMaster] getWidth]
set pocket_left [expr {$core_right - $width - [ord::microns_to_dbu 2.16]}]

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] > $pocket_left} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set cut 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $pocket_left} {
    continue
  }
  set name [$row getName]
  if {[$box xMin] >= $pocket_left} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($pocket_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  incr cut
}
utl::report "rows east of the maps' halo: $cut cut, $removed removed, $taps tap cells removed"
