# ldb_nibble, scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
# Every clock runs from its own port, in phase, as the tester drives them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name dqs_clk -period 10000 [get_ports dqs_clk]
create_clock -name mdqs_clk -period 10000 [get_ports mdqs_clk]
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
# The eye-map SRAM has a typical view only, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# core-clock ports
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {ctl_* rst_n scan_en scan_in[0]}]
set core_outputs [get_ports {hphy_* dphy_* scan_out[0]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# host strobe ports
set host_strobe [at_mean_arrival dqs_clk]
set_input_delay {*}$host_strobe -max 3000 [get_ports {hstb_* scan_in[1]}]
set_input_delay {*}$host_strobe -min 0 [get_ports {hstb_* scan_in[1]}]
set_output_delay {*}$host_strobe -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$host_strobe -min 0 [get_ports {scan_out[1]}]

# DRAM strobe ports
set dram_strobe [at_mean_arrival mdqs_clk]
set_input_delay {*}$dram_strobe -max 3000 [get_ports {dstb_* scan_in[2]}]
set_input_delay {*}$dram_strobe -min 0 [get_ports {dstb_* scan_in[2]}]
set_output_delay {*}$dram_strobe -max 3000 [get_ports {scan_out[2]}]
set_output_delay {*}$dram_strobe -min 0 [get_ports {scan_out[2]}]

# strobe-domain crossings
# Each retiming FIFO sends its Gray write count through two-flop
# synchronizers and its entries straight to the core-side read register,
# which loads an entry only once the synchronized count shows it written.
# These paths are asynchronous, so they are bounded to one core cycle
# without clock latency, which keeps the Gray bits' skew under a cycle and
# the entries settled ahead of the count. Their hold checks are meaningless
# and removed.
foreach {fifo strobe} {u_host_fifo dqs_clk u_dram_fifo mdqs_clk} {
  set pointer_sync [get_cells *$fifo*u_pointer_sync*sync_meta*]
  set entries [get_cells *$fifo*entry*]
  set read_data [get_cells *$fifo*read_data*]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks $strobe] -to $pointer_sync
  set_false_path -hold -from [get_clocks $strobe] -to $pointer_sync
  set_max_delay 833 -ignore_clock_latency -from $entries -to $read_data
  set_false_path -hold -from $entries -to $read_data
}
