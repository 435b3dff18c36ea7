# Settings that both levels share

export PLATFORM = asap7
export LDB_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

# synthesis
# The adder map and yosys's own ABC pass are left out, so that ORFS's ABC
# maps every adder for delay. LVT comes first, so flops and clock buffers
# are LVT. SLVT is loaded for timing repair alone (see dont_use.mk).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 833

# eye-map SRAM
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(LDB_ROOT)/flow/common/supply_connect.tcl
