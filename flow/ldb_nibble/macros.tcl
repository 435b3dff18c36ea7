# Eye-map SRAMs

# Both SRAMs stand against the east core edge, one above the other and
# centred in height. The host map is mirrored, so that both pin fields
# (all on M4 at the west edge) put their read data near the middle, where
# the read registers and the eye-analysis lanes sit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [expr {[ord::dbu_to_microns [expr {[$core yMin] + [$core yMax]}]] / 2}]

set host_map [get_cells -hierarchical *u_host_eye_map*u_ram]
set dram_map [get_cells -hierarchical *u_dram_eye_map*u_ram]

set master [[$block findInst [get_full_name $host_map]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Both read buses leave one M4 track a pin, and with the maps abutting the
# two 256-wire fields met in one 6 um band, where R10 and R13 kept 28
# routing violations. A gap of 16 rows between the maps parts the fields.
set row_height 0.27
set gap [expr {16 * $row_height}]
set left [expr {$core_right - $width}]
set bottom [expr {round(($core_middle - $height - $gap / 2) / $row_height) * $row_height}]

place_macro -macro_name [get_full_name $host_map] -location [list $left $bottom] -orientation MX

# place_macro snaps to the tracks, so the upper one starts from where the
# lower one ended up
set host_top [ord::dbu_to_microns [[[$block findInst [get_full_name $host_map]] getBBox] yMax]]
place_macro -macro_name [get_full_name $dram_map] -location [list $left [expr {$host_top + $gap}]] -orientation R0

# The gap's rows end west of the maps' halo, since cells that repair put in
# the pocket lay beyond the detailed placer's reach (DPL-0036, R14's first
# try), and a blockage alone did not keep them out.
set pocket_left [ord::microns_to_dbu [expr {$left - 2.16}]]
set host_top_dbu [[[$block findInst [get_full_name $host_map]] getBBox] yMax]
set dram_bottom_dbu [[[$block findInst [get_full_name $dram_map]] getBBox] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $host_top_dbu || [$box yMin] >= $dram_bottom_dbu || [$box xMax] <= $pocket_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($pocket_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# Half density beside both read-data fields, so that the router has room to
# turn the 512 wires down to the read registers.
set dram_bottom [ord::dbu_to_microns [[[$block findInst [get_full_name $dram_map]] getBBox] yMin]]
set field 12.3
set beside [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$left - 10.0}]] \
  [ord::microns_to_dbu [expr {$host_top - $field - 1.0}]] [ord::microns_to_dbu $left] \
  [ord::microns_to_dbu [expr {$dram_bottom + $field + 1.0}]]]
$beside setMaxDensity 50
