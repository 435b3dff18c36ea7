# The top's partition row placed as before the channels were held to 10 um:
# origins rounded up to the 0.432 um grid, which gives 10.024 um after the
# column and 10.422 um between partitions. Usage: BAD_IN, BAD_OUT in the
# environment.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

set x [expr {$core_left + 20.0 + 10.0}]
foreach n {0 1 2 3 4 5} {
  set inst [$block findInst u_nibble_$n]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  lassign [$inst getLocation] old_x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu)}] $y
  set x [expr {$x + $width + 10.0}]
}

write_db $::env(BAD_OUT)
