# Partition row and top pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_middle [expr {[ord::dbu_to_microns [expr {[$core yMin] + [$core yMax]}]] / 2}]
set die_top [ord::dbu_to_microns [$die yMax]]

# partitions, west to east
# The top's own logic takes a 20 um column at the west end, and each
# partition follows a channel of at most 10 um. Origins are kept on the site
# grid and the M4 and M5 tracks (0.432 um across, 0.048 um up), so that the
# partitions' pins sit on the top's tracks, and are rounded down to that grid
# to keep the channels within 10 um (9.592 um after the column, 9.99 um
# between partitions).
set master [[$block findInst u_nibble_0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x [expr {$core_left + 20.0 + 10.0}]
set y [expr {round(($core_middle - $height / 2) / 0.048) * 0.048}]
foreach n {0 1 2 3 4 5} {
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  place_macro -macro_name u_nibble_$n -location [list $x $y] -orientation R0
  set x [expr {$x + $width + 10.0}]
}

# top logic column
# The top's own cells are fenced into the column, so that the command pipe
# stays compact beside the BCOM pins and only the ctl_ wires cross the row,
# repeated in the channels. Port and repair buffers are added later and stay
# free.
set column [odb::dbRegion_create $block top_logic]
$column setRegionType INCLUSIVE
odb::dbBox_create $column [$core xMin] [$core yMin] [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}] [$core yMax]
set group [odb::dbGroup_create $column top_logic]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}

# PHY pins
# Each PHY port stands on the die edge straight below or above the
# partition pin that it feeds, so the port buffers cluster under each
# partition and the wires stay short.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match u_nibble_* [[$iterm getInst] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$box yMin]]
    if {$pin_y < $core_middle - $height / 4} {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $pin_x 0] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    } elseif {$pin_y > $core_middle + $height / 4} {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $pin_x $die_top] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
    break
  }
}

# BCOM, clock, reset and scan on the west edge, at mid-height
set west {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(bcom_|clk$|rst_n$|scan_)} [$bterm getName]]} {
    lappend west [$bterm getName]
  }
}
set_io_pin_constraint -region "left:[expr {$core_middle - 10}]-[expr {$core_middle + 10}]" -pin_names $west
place_pins -hor_layers M4 -ver_layers M5
