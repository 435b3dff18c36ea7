# SRAM clock pins off the tree

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the clock here and
# hung on the register tree after CTS.
set block [ord::get_db_block]
set ::ldb_sram_clocks {}
foreach ram [get_cells -hierarchical *eye_map*u_ram] {
  set inst [$block findInst [get_full_name $ram]]
  lappend ::ldb_sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
