# Before the final report

# The platform gives M8 and M9 no resistance, which stops the IR analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supply pins of late cells
# global_connect skips dont_touch cells (the spares), so they are freed for
# it and held again. In R14 the ctl_ repeaters, then dont_touch, had 1,770
# supply pins on no net in sign-off, though the rails reach them by
# abutment.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set held [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[$inst isDoNotTouch] ? $inst : ""}
}] ""]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Nets named like a cell
# A net that shares a cell's name stops the netlist reader of sign-off
# (clock_delay_clock_feed_u_nibble_0_0 in R14's first run), and SPEF names
# a net's inner nodes NET:N, which readers take for a pin of that cell.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
