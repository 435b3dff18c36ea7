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

# align the stack to the row grid
set row_height 0.27
set left [expr {$core_right - $width}]
set bottom [expr {round(($core_middle - $height) / $row_height) * $row_height}]

place_macro -macro_name [get_full_name $host_map] -location [list $left $bottom] -orientation MX

# place_macro snaps to the tracks, so the upper one starts where the lower
# one ended up
set top [ord::dbu_to_microns [[[$block findInst [get_full_name $host_map]] getBBox] yMax]]
place_macro -macro_name [get_full_name $dram_map] -location [list $left $top] -orientation R0
