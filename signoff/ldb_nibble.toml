include = "signoff/ldb_nibble.limits.toml"
design = "designs/ldb_nibble.json"

[files]
synth = "build/flow/results/asap7/ldb_nibble/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ldb_nibble/base/6_final.odb"
gds = "build/flow/results/asap7/ldb_nibble/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldb_nibble_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldb_nibble_shift.sdc"]

# Data slew: a design limit of 160 ps at SS, the second-last point of the
# kit's tables (5 to 320 ps), so that no delay is read off the last segment.
# The constraints set it with set_max_transition.
[timing]
max_slew_ns = 0.160

# Port budgets, derived from the top's in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "hstb_*"
modes = ["func"]
input_ns = [0.0, 0.360]
against = "pin"

[[timing.port]]
name = "dstb_*"
modes = ["func"]
input_ns = [0.0, 0.360]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The partition's own bench drives its ctl_ ports directly and checks the
# training state in the status word, read by MPR reads during a sweep.
[[extra_bench]]
top = "ldb_nibble_tb"
files = ["model/ldb_model.sv", "tb/ldb_nibble_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=training_status"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Retiming FIFOs from the strobe domains into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_host_fifo.write_gray", "u_dram_fifo.write_gray"]
reason = "Gray write pointer of each retiming FIFO, one bit changing per beat, through two-flop synchronizers into clk"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.entry", "u_dram_fifo.entry"]
to = ["u_host_fifo.read_data", "u_dram_fifo.read_data"]
reason = "FIFO words, loaded into clk only when the synchronized write pointer shows the beat written and clear of a rewrite"

[[allow]]
what = "unread_input"
names = ["ctl_mpr_addr[9]"]
reason = "MPR address bit 9 is reserved in the interface: the space is in bits 11:10 and the row and word in bits 8:0, and the port carries the whole 12-bit address"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"

[power]
mode = "func"
workload = "test=workload"
