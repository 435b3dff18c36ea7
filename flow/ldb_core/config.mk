# ldb_core, the top with six hardened partitions

include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = ldb_core
export DESIGN_NICKNAME = ldb_core

include $(LDB_ROOT)/flow/sources.mk
export VERILOG_FILES ?= $(LDB_ALL_RTL)
export SDC_FILE = $(LDB_ROOT)/flow/ldb_core/flow.sdc

# partition views and layout, from the partition's own flow
LDB_NIBBLE_VIEWS = $(LDB_ROOT)/build/flow/views/ldb_nibble
export ADDITIONAL_LEFS += $(LDB_NIBBLE_VIEWS)/ldb_nibble.lef
export ADDITIONAL_LIBS += $(LDB_NIBBLE_VIEWS)/ldb_nibble_slow.lib
export ADDITIONAL_GDS = $(LDB_ROOT)/build/flow/results/asap7/ldb_nibble/base/6_final.gds

# Setup and hold are repaired at both corners. The SRAM view is
# typical only and stands in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(LDB_NIBBLE_VIEWS)/ldb_nibble_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(LDB_NIBBLE_VIEWS)/ldb_nibble_fast.lib
export LAYER_PARASITICS_FILE = $(LDB_ROOT)/flow/common/parasitics.tcl

# floorplan
# Six partitions of 69.066 x 128.79 um in one row, a 20 um column for the
# top's own logic at the west end, channels of at most 10 um with the
# partitions' origins rounded down to the track grid (9.592 um after the
# column, 9.99 um between partitions) and 4.806 um at the east end:
# 498.744 um (9236 sites). Rows of 2.16 um above and below the
# partitions hold the port buffers: 133.11 um (493 rows).
export DIE_AREA = 0 0 500.904 135.27
export CORE_AREA = 1.08 1.08 499.824 134.19
export FOOTPRINT_TCL = $(LDB_ROOT)/flow/ldb_core/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LDB_ROOT)/flow/ldb_core/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LDB_SCAN_CLOCKS = clk

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LDB_ROOT)/flow/ldb_core/place_post.tcl
# The detailed-placement optimizer ignores the top's logic column and moved
# 63 of its cells out of it (DPL-0008), so it is off at the top.
export ENABLE_DPO = 0
# Scan hops between spare flops above and below a partition are split by
# repeaters over the partition, up to 64 um from the nearest row, which the
# stock limit of 100 rows cannot legalize (DPL-0036, R13).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}

# clock tree
# Timing repair waits until the constraints are read again against the built
# tree, so that the port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk, the partitions' feeds and the spare flops' leaves are placed by
# our own hooks (cts_pre.tcl, cts_post.tcl), and the tree builder only
# clocks the column's registers from the trunk's last node. Without
# balanced levels the column's tree clocked one group of 120 command-pipe
# registers 40 to 50 ps ahead of the rest (trial runs). The stock tree over
# the whole top spread 210 ps at SS and put the partitions' registers up to
# 97 ps ahead of the top's mean (R13).
export PRE_CTS_TCL = $(LDB_ROOT)/flow/ldb_core/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -clk_nets clock_column_net
export POST_CTS_TCL = $(LDB_ROOT)/flow/ldb_core/cts_post.tcl
export LDB_SDC = $(SDC_FILE)
export LDB_PARTITION_VIEW_SLOW = $(LDB_NIBBLE_VIEWS)/ldb_nibble_slow.lib
export LDB_PARTITION_VIEW_FAST = $(LDB_NIBBLE_VIEWS)/ldb_nibble_fast.lib
export HOLD_SLACK_MARGIN = 15
# Repair keeps every buffer, so that the ctl_ repeaters stand.
export SKIP_BUFFER_REMOVAL = 1

# ECO: an output port's buffer stands within 50 um of its pin
# (flow/common/eco.tcl, Port buffers)
export LDB_ECO_PORT_REACH_UM = 50

# routing
export POST_GLOBAL_ROUTE_TCL = $(LDB_ROOT)/flow/common/supply_connect.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(LDB_ROOT)/flow/ldb_core/final_pre.tcl
