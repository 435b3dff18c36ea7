# Constraints for the implementation flow: the functional mode with scan_en free
set ::ldb_scan_en_free 1
source $::env(LDB_ROOT)/constraints/ldb_nibble_func.sdc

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
