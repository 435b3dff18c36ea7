# A placed partition without its south-west spare group, which leaves the
# corner's cells more than 20 um from a complete group, for the spare check
# to reject. Usage: BAD_IN, BAD_OUT in the environment.
read_db $::env(BAD_IN)
set block [ord::get_db_block]

set group {}
foreach inst [$block getInsts] {
  if {[string match spare_grid_00_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend group $inst
  }
}
foreach inst $group {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_grid_00_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

write_db $::env(BAD_OUT)
