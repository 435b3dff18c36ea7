# After global placement: spares, then scan chains

# B0 sites, found from the placed cells
proc site_of {patterns} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 1 "No cell matches $patterns"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The host DQS enable and toggle registers and the last-read record get four
# groups, the status word's spare bit and the status register three.
set ::ldb_spare_clusters [list \
  [list dqs {*}[site_of {*u_read_path.hphy_dqs_* *u_read_path.last_read_*}] 4] \
  [list status {*}[site_of {*u_mpr_readback.u_status_spare_tie}] 3]]
source $::env(LDB_ROOT)/flow/common/spares.tcl
source $::env(LDB_ROOT)/flow/common/scan_stitch.tcl
