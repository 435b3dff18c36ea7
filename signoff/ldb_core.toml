include = "signoff/ldb_core.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ldb_core/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ldb_core/base/6_final.odb"
gds = "build/flow/results/asap7/ldb_core/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldb_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldb_core_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "ldb_nibble"
lef = "build/flow/views/ldb_nibble/ldb_nibble.lef"
gds = "build/flow/results/asap7/ldb_nibble/base/6_final.gds"
lib = { slow = "build/flow/views/ldb_nibble/ldb_nibble_slow.lib", typical = "build/flow/views/ldb_nibble/ldb_nibble_typical.lib", fast = "build/flow/views/ldb_nibble/ldb_nibble_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched into chain 0 by the flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"
