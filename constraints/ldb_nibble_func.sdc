# ldb_nibble, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name dqs_clk -period 833 [get_ports dqs_clk]
create_clock -name mdqs_clk -period 833 [get_ports mdqs_clk]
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
# The timing views for the top are written with ::ldb_ideal_drivers set, because
# the top times its own drivers into these pins.
# The implementation flow sets ::ldb_view_strobe_data, so that repair times
# the strobe data as the views give it to the top, with an edge of 100 ps
# for setup and an ideal one for hold and no driver (sign-off keeps the
# driver, which the top's port buffer stands for).
if {![info exists ::ldb_ideal_drivers]} {
  if {[info exists ::ldb_view_strobe_data]} {
    set driven {}
    foreach port [all_inputs] {
      if {![regexp {^(hstb_|dstb_)} [get_full_name $port]]} {
        lappend driven $port
      }
    }
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
    set_input_transition -max 100 [get_ports {hstb_* dstb_*}]
    set_input_transition -min 0 [get_ports {hstb_* dstb_*}]
  } else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  }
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
# The eye-map SRAM has a typical view only, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set core_clock [at_mean_arrival clk]

# ctl_ and rst_n from the top
# Both ends are registers. The top's ctl_ register (about 70 ps clock to
# output for a scan flop at SS) drives up to 380 um of M6 with a repeater in
# each channel (about 350 ps), so the last partition sees its inputs about
# 420 ps after the clock. We budget 450 ps and keep 358 ps inside.
set from_top [get_ports {ctl_* rst_n}]
set_input_delay {*}$core_clock -max 450 $from_top
set_input_delay {*}$core_clock -min 0 $from_top

# host and DRAM PHY, core-clock side
# The top's port buffer and about 10 um of wire (30 ps) come on top of its
# own 300 ps.
set to_phy [get_ports {hphy_* dphy_*}]
set_output_delay {*}$core_clock -max 330 $to_phy
set_output_delay {*}$core_clock -min 0 $to_phy

# host write data, against dqs_clk at the pin
# The same 30 ps of port wiring come on top of the top's 330 ps. The strobe
# crosses that wiring too, so this errs on the safe side.
set_input_delay -clock dqs_clk -max 360 [get_ports hstb_*]
set_input_delay -clock dqs_clk -min 0 [get_ports hstb_*]

# DRAM read data, against mdqs_clk at the pin
set_input_delay -clock mdqs_clk -max 360 [get_ports dstb_*]
set_input_delay -clock mdqs_clk -min 0 [get_ports dstb_*]

# scan ports, each chain in its own domain
set_input_delay {*}$core_clock -max 330 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[0]}]
set_output_delay {*}$core_clock -max 330 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set host_strobe [at_mean_arrival dqs_clk]
set_input_delay {*}$host_strobe -max 330 [get_ports {scan_in[1]}]
set_input_delay {*}$host_strobe -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$host_strobe -max 330 [get_ports {scan_out[1]}]
set_output_delay {*}$host_strobe -min 0 [get_ports {scan_out[1]}]
set dram_strobe [at_mean_arrival mdqs_clk]
set_input_delay {*}$dram_strobe -max 330 [get_ports {scan_in[2]}]
set_input_delay {*}$dram_strobe -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$dram_strobe -max 330 [get_ports {scan_out[2]}]
set_output_delay {*}$dram_strobe -min 0 [get_ports {scan_out[2]}]

# scan outputs
# Each chain ends in a lockup latch that opens on the falling edge, and the
# chains never shift in functional mode, so scan_out has no setup check here.
# Shift mode times it.
set_false_path -setup -to [get_ports scan_out*]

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
