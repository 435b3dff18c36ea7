# Setup and hold summary of a placed or routed database at one corner

# Usage: openroad -exit -no_init timing_report.tcl, with LDB_DB, LDB_SDC and
# LDB_LIBS (Liberty files of one corner) set.
foreach file $::env(LDB_LIBS) {
  read_liberty $file
}
read_db $::env(LDB_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(LDB_SDC)
estimate_parasitics -placement

puts "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
