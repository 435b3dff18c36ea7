# ldb_core, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 833 [get_ports clk]
foreach n {0 1 2 3 4 5} {
  create_clock -name dqs_clk_$n -period 833 [get_ports dqs_clk_$n]
  create_clock -name mdqs_clk_$n -period 833 [get_ports mdqs_clk_$n]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# Functional mode holds scan_en low, since shift is timed in its own mode.
# The implementation flow sets ::ldb_scan_en_free to leave it free, so that
# scan_en gets its buffer tree and the shift paths their hold repair.
if {![info exists ::ldb_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The hand-off timing views are written with ::ldb_ideal_drivers set, because
# the level above times its own drivers into these pins.
if {![info exists ::ldb_ideal_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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

set core_clock [at_mean_arrival clk]

# BCOM, received at the west end
set_input_delay {*}$core_clock -max 375 [get_ports bcom_*]
set_input_delay {*}$core_clock -min 0 [get_ports bcom_*]

# chip reset
set_input_delay {*}$core_clock -max 300 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# host and DRAM PHY, core-clock side
set_output_delay {*}$core_clock -max 300 [get_ports {hphy_* dphy_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {hphy_* dphy_*}]

# strobe-domain data, against each nibble's own strobe at the pin
foreach n {0 1 2 3 4 5} {
  set host_data [list hstb_valid\[$n\]]
  set dram_data [list dstb_valid\[$n\]]
  for {set bit [expr {8 * $n}]} {$bit < 8 * $n + 8} {incr bit} {
    lappend host_data hstb_wdata\[$bit\]
    lappend dram_data dstb_rdata\[$bit\]
  }
  set_input_delay -clock dqs_clk_$n -max 330 [get_ports $host_data]
  set_input_delay -clock dqs_clk_$n -min 0 [get_ports $host_data]
  set_input_delay -clock mdqs_clk_$n -max 330 [get_ports $dram_data]
  set_input_delay -clock mdqs_clk_$n -min 0 [get_ports $dram_data]
}

# scan ports
# Chain 0 runs in clk, chain 1 through the host strobes and chain 2 through
# the DRAM strobes, entering at nibble 0 and leaving at nibble 5.
set_input_delay {*}$core_clock -max 300 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[0]}]
set_output_delay {*}$core_clock -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay -clock dqs_clk_0 -max 300 [get_ports {scan_in[1]}]
set_input_delay -clock dqs_clk_0 -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock dqs_clk_5 -max 300 [get_ports {scan_out[1]}]
set_output_delay -clock dqs_clk_5 -min 0 [get_ports {scan_out[1]}]
set_input_delay -clock mdqs_clk_0 -max 300 [get_ports {scan_in[2]}]
set_input_delay -clock mdqs_clk_0 -min 0 [get_ports {scan_in[2]}]
set_output_delay -clock mdqs_clk_5 -max 300 [get_ports {scan_out[2]}]
set_output_delay -clock mdqs_clk_5 -min 0 [get_ports {scan_out[2]}]

# scan outputs and chain hops
# Each chain ends in a lockup latch that opens on the falling edge, and the
# chains never shift in functional mode, so their last hops have no setup
# check here. Shift mode times them. Why the path is false: scan_en is held
# at 0 by case analysis in this mode, and a scan flop passes SI to its output
# only while its SE pin (scan_en) is 1, so nothing launched into scan_out or
# into a partition's scan_in[0] reaches any register's next state. The bench
# drives scan_en at 0 in every run, and signoff's equivalence check holds
# scan_en at 0 for the same reason.
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins {u_nibble_*/scan_in[0]}]

# The top's own flops follow u_nibble_5 in chain 0, so the hop from its
# scan_out[0] runs the length of the row into the first of them in the
# column. It has no setup check here for the same reason: that flop's SI
# passes to its output only while scan_en is 1.
set_false_path -setup -through [get_pins {u_nibble_5/scan_out[0]}]

# Chains 1 and 2 also pass from one partition's strobe clock to the next
# partition's, which are asynchronous in functional mode, so those hops are
# bounded to one cycle instead.
foreach n {1 2 3 4 5} {
  set hop [get_pins [list u_nibble_$n/scan_in\[1\] u_nibble_$n/scan_in\[2\]]]
  set_max_delay 833 -ignore_clock_latency -to $hop
  set_false_path -hold -to $hop
}
