# Read after the mode's constraints (FLAT_EXTRA_SDC) for the flat timing to reject.
# The extra setup uncertainty leaves clk 383 ps of its 833 ps period, which no
# register-to-register path across the row can meet.
set_clock_uncertainty -setup 450 [get_clocks clk]
