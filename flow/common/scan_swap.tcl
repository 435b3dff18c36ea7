# Scan flop swap

# SDFH has the pins of DFFHQN plus SE and SI, and odb swaps only masters with
# equal pins, so each flop is rebuilt in place under its own name. SI stays on
# the flop's own output until the chains are stitched after global placement.
# This runs on the synthesized database in a session without constraints,
# because the constraints would keep pointers to the flops that it replaces.
read_db $::env(LDB_DB)
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}_plain"
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan swap: $swapped flops"
write_db $::env(LDB_DB)
