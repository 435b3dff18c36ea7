# A clock-tree database whose SRAM clock pins hang on the leaf net of a
# register beside them, which clocks them with the flops instead of 50 ps
# ahead, for the clock report to reject. Usage: BAD_IN, BAD_OUT in the environment.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

foreach ram [$block getInsts] {
  if {![[$ram getMaster] isBlock]} {
    continue
  }
  lassign [$ram getLocation] ram_x ram_y
  set nearest ""
  set nearest_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set clock_pin [$ram findITerm clk]
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm CLK] getNet]
}

write_db $::env(BAD_OUT)
