# ldb_core, scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
# Every clock runs from its own port, in phase, as the tester drives them.
create_clock -name clk -period 10000 [get_ports clk]
foreach n {0 1 2 3 4 5} {
  create_clock -name dqs_clk_$n -period 10000 [get_ports dqs_clk_$n]
  create_clock -name mdqs_clk_$n -period 10000 [get_ports mdqs_clk_$n]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# data slew
# The kit's tables stop at 320 ps, which is also the cells' own limit. The
# design holds every edge to 160 ps, the tables' second-last point, so that
# no delay is read off the 160 to 320 ps segment. Clock pins are held to
# 60 ps by the clock-tree limits.
set_max_transition 160 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core-clock ports
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {bcom_* rst_n scan_en scan_in[0]}]
set core_outputs [get_ports {hphy_* dphy_* scan_out[0]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# strobe-domain ports, against each nibble's own strobe
foreach n {0 1 2 3 4 5} {
  set host_data [list hstb_valid\[$n\]]
  set dram_data [list dstb_valid\[$n\]]
  for {set bit [expr {8 * $n}]} {$bit < 8 * $n + 8} {incr bit} {
    lappend host_data hstb_wdata\[$bit\]
    lappend dram_data dstb_rdata\[$bit\]
  }
  set host_strobe [at_mean_arrival dqs_clk_$n]
  set dram_strobe [at_mean_arrival mdqs_clk_$n]
  set_input_delay {*}$host_strobe -max 3000 [get_ports $host_data]
  set_input_delay {*}$host_strobe -min 0 [get_ports $host_data]
  set_input_delay {*}$dram_strobe -max 3000 [get_ports $dram_data]
  set_input_delay {*}$dram_strobe -min 0 [get_ports $dram_data]
}

# scan chains 1 and 2 enter at nibble 0 and leave at nibble 5
set_input_delay -clock dqs_clk_0 -max 3000 [get_ports {scan_in[1]}]
set_input_delay -clock dqs_clk_0 -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock dqs_clk_5 -max 3000 [get_ports {scan_out[1]}]
set_output_delay -clock dqs_clk_5 -min 0 [get_ports {scan_out[1]}]
set_input_delay -clock mdqs_clk_0 -max 3000 [get_ports {scan_in[2]}]
set_input_delay -clock mdqs_clk_0 -min 0 [get_ports {scan_in[2]}]
set_output_delay -clock mdqs_clk_5 -max 3000 [get_ports {scan_out[2]}]
set_output_delay -clock mdqs_clk_5 -min 0 [get_ports {scan_out[2]}]
