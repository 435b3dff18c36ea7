# ldb_nibble, the hardened partition

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = ldb_nibble
export DESIGN_NICKNAME = ldb_nibble

include $(LDB_ROOT)/flow/sources.mk
export VERILOG_FILES ?= $(LDB_NIBBLE_RTL)
export SDC_FILE = $(LDB_ROOT)/flow/ldb_nibble/flow.sdc

# floorplan
# The outline follows the first full pass (R8): 2,969.5 um2 of cells after
# the clock tree, about 3,000 um2 with the scan-input hold buffers and
# routing repair, need 5,360 um2 beside the SRAMs' 3,112 for 56%. So the
# core is 66.906 x 126.63 um (1239 sites by 469 rows, 8,472 um2), with
# 1.08 um to the die edge for the pins.
export DIE_AREA = 0 0 69.066 128.79
export CORE_AREA = 1.08 1.08 67.986 127.71
export FOOTPRINT_TCL = $(LDB_ROOT)/flow/ldb_nibble/pins.tcl
export MACRO_PLACEMENT_TCL = $(LDB_ROOT)/flow/ldb_nibble/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LDB_ROOT)/flow/ldb_nibble/pdn.tcl
# rows east of the maps' halo come out after the grid (pdn_post.tcl)
export POST_PDN_TCL = $(LDB_ROOT)/flow/ldb_nibble/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export LDB_SCAN_CLOCKS = clk dqs_clk mdqs_clk
export PRE_FLOORPLAN_TCL = $(LDB_ROOT)/flow/ldb_nibble/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(LDB_ROOT)/flow/ldb_nibble/floorplan_post.tcl

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(LDB_ROOT)/flow/ldb_nibble/place_post.tcl

# clock tree
# The SRAM clock pins come off the tree before CTS and go back on it after,
# ahead of the flops. Timing repair then runs against the port budgets of the
# built tree, from the constraints read again.
# Leaf clusters of at most 20 registers within 20 um: the builder's own
# choice of 50 um left leaves with up to 26 sinks on long wires, which
# routing made 30 ps slower than estimated at both ends of R14's worst
# setup and hold paths.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
# BUFx8 builds the tree. With the builder's own choice of BUFx24 for every
# buffer, R24's tree took 157 um2 of the partition's cells, its code gates
# (eight registers each) two BUFx24 apiece, and the 32 of the DRAM side's
# codes stood in the 8 um square where its route left 1,000 of its 1,164
# violations. On the same placement (R25) BUFx8 took the partition from
# 3,114 to 2,962 um2 at global route, 58.1% to 55.3%, with 393 hold
# buffers after the tree instead of 580 and the insertion delay within 8 ps.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(LDB_ROOT)/flow/ldb_nibble/cts_pre.tcl
export POST_CTS_TCL = $(LDB_ROOT)/flow/ldb_nibble/cts_post.tcl
export LDB_SDC = $(SDC_FILE)

# timing corners
# Setup and hold are repaired at both corners. The SRAM has one typical view,
# which both corners read (the constraints derate it by 10%). The hold margin
# covers the few ps by which the top's flat timing reads hold inside a block
# worse than the block alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export LAYER_PARASITICS_FILE = $(LDB_ROOT)/flow/common/parasitics.tcl
export LDB_CLOCK_RC_LAYER = M3
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
# Routed wires left 15 pins over the slew limit in R14, up to 423 ps
# against 320, at pins that repair had met on estimates.
export SLEW_MARGIN = 20

# routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(LDB_ROOT)/flow/ldb_nibble/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LDB_ROOT)/flow/common/supply_connect.tcl
