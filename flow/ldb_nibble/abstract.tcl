# Partition views for the top

# LDB_VIEW picks one view a session: lef (from the floorplan), or the Liberty
# view of one corner, slow, typical or fast (from the placed database). With
# several corners loaded, every view would get the slow clock to output.
set view $::env(LDB_VIEW)
set results $::env(LDB_RESULTS)
set views $::env(LDB_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$view eq "lef"} {
  read_db $results/2_floorplan.odb
  write_abstract_lef -bloat_occupied_layers $views/ldb_nibble.lef
  exit
}

# one corner's libraries
set corner [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $results/3_place.odb
source $platform/setRC.tcl

# The top times its own drivers into these pins, so the view is written
# without the partition's port drivers.
set ::ldb_ideal_drivers 1
read_sdc $::env(LDB_ROOT)/constraints/ldb_nibble_func.sdc
estimate_parasitics -placement

write_timing_model -library_name ldb_nibble_$view -cell_name ldb_nibble $views/ldb_nibble_$view.lib
