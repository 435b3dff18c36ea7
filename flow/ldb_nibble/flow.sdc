# Constraints for the implementation flow: the functional mode with scan_en free
set ::ldb_scan_en_free 1

# Strobe data as the views give it to the top
# The views take their check arcs at an edge of 100 ps, with no driver. With
# the sign-off's driver on hstb_valid, repair read R21's path from that pin
# 30.7 ps better than the view did (at the tree, estimated wires): the hold
# cell that repair had put at the pin took 102.6 ps at the driver's 11 ps
# edge and 133.3 ps at 100 ps. The top then missed setup by 9.9 ps at
# hstb_valid[4] on the routed partition's view while the partition met it.
# The strobes keep the driver, whose delay and edge bring the strobe to the
# registers 11 ps later here than in the view, so the strobe data carry 12 ps
# more input delay here than the budget of 360 ps.
set ::ldb_view_strobe_data 1
source $::env(LDB_ROOT)/constraints/ldb_nibble_func.sdc
set_input_delay -clock dqs_clk -max 372 [get_ports hstb_*]
set_input_delay -clock mdqs_clk -max 372 [get_ports dstb_*]

# scan_en settles for several cycles before a capture, so its tree gets two
# cycles here. Shift mode holds it to its own budget.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]

# MPR read-word select
# space_stage drives the map-word select to about 150 loads through
# placement buffers. In R13 and R14 the routed path came out 46 ps slower
# than global routing estimated it (+22.1 ps there, -24.0 ps in sign-off),
# partly in the leaf wires of the tree at both ends. Until the wires are
# routed, the map-word registers carry 40 ps more setup uncertainty, so that
# timing repair leaves that margin on these paths. The ECO stage times the
# extracted wires without it, and takes it off explicitly, since the stage's
# database comes with the constraints written at global routing (R15's first
# ECO chased it for 75 nets). Sign-off never reads this file.
set mpr_word_clocks [get_pins -quiet -of_objects [get_cells -quiet u_training/u_mpr_readback.map_word*] \
  -filter "name == CLK"]
if {[llength $mpr_word_clocks] == 0} {
  error "flow.sdc: no MPR map-word register found"
}
if {[info exists ::ldb_routed_wires]} {
  unset_clock_uncertainty -setup $mpr_word_clocks
} else {
  set_clock_uncertainty -setup 65 $mpr_word_clocks
}
