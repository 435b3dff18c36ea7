# Laufwerk-DB implementation

LDB_ROOT := $(CURDIR)
include flow/sources.mk
include flow/dont_use.mk
include flow/ldb_core/dont_use.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(CURDIR)/build/flow
STAMPS := $(BUILD)/stamps
export TMPDIR ?= /tmp

orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
results = $(BUILD)/results/asap7/$(1)/base

# Scan flops replace the plain ones in the synthesized database, before the
# floorplan reads it with the constraints.
scan_swap = LDB_DB=$(call results,$(1))/1_synth.odb openroad -exit -no_init flow/common/scan_swap.tcl \
  > $(BUILD)/logs/asap7/$(1)/base/1_3_scan_swap.log 2>&1

.PHONY: all nibble core synth-nibble floorplan-nibble place-nibble abstract-nibble \
  synth-core floorplan-core place-core reports early clean FORCE
all: nibble core
nibble: place-nibble abstract-nibble
core: final-core

# A stage is redone when the content of its inputs changes. Its .hash file
# holds a hash of those inputs and of the stage before it, and is rewritten
# only when that hash changes, so make compares content and not file dates.
# Each .hash depends on the one before it, so the chain is hashed in order.
# Files are named relative to the checkout, so that a build folder serves a
# checkout at another path.
define hash
	@mkdir -p $(dir $@)
	@cd $(LDB_ROOT) && sha256sum $(patsubst $(LDB_ROOT)/%,%,$(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

COMMON_FLOW := flow/common.mk flow/sources.mk flow/dont_use.mk

# partition
NIBBLE_CONFIG := flow/ldb_nibble/config.mk flow/ldb_nibble/flow.sdc constraints/ldb_nibble_func.sdc $(COMMON_FLOW)

$(STAMPS)/nibble.synth.hash: FORCE
	$(call hash,$(LDB_NIBBLE_RTL) $(NIBBLE_CONFIG) flow/common/scan_swap.tcl)
$(STAMPS)/nibble.synth: $(STAMPS)/nibble.synth.hash
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	$(call scan_swap,ldb_nibble)
	touch $@
synth-nibble: $(STAMPS)/nibble.synth

$(STAMPS)/nibble.floorplan.hash: $(STAMPS)/nibble.synth.hash FORCE
	$(call hash,$(STAMPS)/nibble.synth.hash flow/ldb_nibble/pins.tcl flow/ldb_nibble/macros.tcl \
	  flow/ldb_nibble/pdn.tcl flow/ldb_nibble/pdn_post.tcl flow/ldb_nibble/floorplan_pre.tcl flow/ldb_nibble/floorplan_post.tcl \
	  flow/common/parasitics.tcl)
$(STAMPS)/nibble.floorplan: $(STAMPS)/nibble.floorplan.hash $(STAMPS)/nibble.synth
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-floorplan
	touch $@
floorplan-nibble: $(STAMPS)/nibble.floorplan

$(STAMPS)/nibble.place.hash: $(STAMPS)/nibble.floorplan.hash FORCE
	$(call hash,$(STAMPS)/nibble.floorplan.hash flow/common/scan_stitch.tcl flow/common/spares.tcl \
	  flow/ldb_nibble/place_post.tcl flow/common/supply_connect.tcl)
$(STAMPS)/nibble.place: $(STAMPS)/nibble.place.hash $(STAMPS)/nibble.floorplan
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-place
	touch $@
place-nibble: $(STAMPS)/nibble.place

.PHONY: cts-nibble route-nibble final-nibble
$(STAMPS)/nibble.cts.hash: $(STAMPS)/nibble.place.hash FORCE
	$(call hash,$(STAMPS)/nibble.place.hash flow/ldb_nibble/cts_pre.tcl flow/ldb_nibble/cts_post.tcl)
$(STAMPS)/nibble.cts: $(STAMPS)/nibble.cts.hash $(STAMPS)/nibble.place
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-cts
	touch $@
cts-nibble: $(STAMPS)/nibble.cts

$(STAMPS)/nibble.route.hash: $(STAMPS)/nibble.cts.hash FORCE
	$(call hash,$(STAMPS)/nibble.cts.hash flow/ldb_nibble/grt_pre.tcl flow/common/supply_connect.tcl)
# Detailed routing stops after its seventh pass. In R10 the last 28
# violations, beside the SRAMs' west edges, stayed the same from the sixth
# pass to the eighth at four minutes a pass, with 64 passes allowed.
$(STAMPS)/nibble.route: $(STAMPS)/nibble.route.hash $(STAMPS)/nibble.cts
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-5_1_grt
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" DETAILED_ROUTE_END_ITERATION=7 \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
route-nibble: $(STAMPS)/nibble.route

# Timing ECO on the routed database (flow/common/eco.tcl, with its edits in
# flow/common/eco_edits.tcl; the top's partition-clock step in
# flow/ldb_core/eco_clocks.tcl, which eco.tcl reads through its level hook
# PRE_GLOBAL_ROUTE_TCL, set for the top's ECO alone). Its 5_4_eco.odb
# takes the place of 5_route.odb, from which the final stage starts; the
# route stage's own result stays in 5_3_fillcell.odb, which the ECO reads.
# ORFS's run target pipes the tool through tee, so success is judged by the
# database that the script writes last.
eco = rm -f $(call results,$(1))/5_4_eco.odb && \
  $(call orfs,$(1)) DONT_USE_CELLS="$(if $(filter ldb_core,$(1)),$(LDB_CORE_DONT_USE),$(LDB_DONT_USE))" \
    LDB_ECO_ROUTE_PASSES=$(2) $(if $(filter ldb_core,$(1)),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/ldb_core/eco_clocks.tcl) \
    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null && \
  test -s $(call results,$(1))/5_4_eco.odb && \
  cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb

.PHONY: eco-nibble eco-core
$(STAMPS)/nibble.eco.hash: $(STAMPS)/nibble.route.hash FORCE
	$(call hash,$(STAMPS)/nibble.route.hash flow/common/eco.tcl flow/common/eco_edits.tcl flow/common/clock_means.tcl)
$(STAMPS)/nibble.eco: $(STAMPS)/nibble.eco.hash $(STAMPS)/nibble.route
	$(call eco,ldb_nibble,10)
	touch $@
eco-nibble: $(STAMPS)/nibble.eco

# fill, final report, GDS and a picture
$(STAMPS)/nibble.final.hash: $(STAMPS)/nibble.eco.hash FORCE
	$(call hash,$(STAMPS)/nibble.eco.hash)
$(STAMPS)/nibble.final: $(STAMPS)/nibble.final.hash $(STAMPS)/nibble.eco
	$(call orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-finish do-gds
	@mkdir -p build/be-nibble
	python3 scripts/layout_image.py $(call results,ldb_nibble)/6_final.def build/be-nibble/ldb_nibble_final.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
	python3 scripts/floorplan_image.py $(call results,ldb_nibble)/6_final.def build/be-nibble/ldb_nibble_floorplan.png \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
	touch $@
final-nibble: $(STAMPS)/nibble.final

# Views of a level from its final database: the LEF, and a Liberty view a
# corner, each in its own session.
NIBBLE_VIEWS := $(BUILD)/views/ldb_nibble
CORE_VIEWS := $(BUILD)/views/ldb_core
level_view = LDB_LEVEL=$(1) LDB_VIEW=$(2) LDB_ROOT=$(CURDIR) LDB_RESULTS=$(call results,$(1)) \
  LDB_VIEWS=$(BUILD)/views/$(1) FLOW_HOME=$(FLOW_HOME) $(3) openroad -exit -no_init -threads $(NUM_CORES) \
  flow/common/abstract.tcl > $(BUILD)/views/$(1)/$(2).log 2>&1

$(STAMPS)/nibble.lef.hash: $(STAMPS)/nibble.final.hash FORCE
	$(call hash,$(STAMPS)/nibble.final.hash flow/common/abstract.tcl)
$(STAMPS)/nibble.lef: $(STAMPS)/nibble.lef.hash $(STAMPS)/nibble.final
	@mkdir -p $(NIBBLE_VIEWS)
	$(call level_view,ldb_nibble,lef)
	touch $@

$(STAMPS)/nibble.lib.hash: $(STAMPS)/nibble.final.hash FORCE
	$(call hash,$(STAMPS)/nibble.final.hash flow/common/abstract.tcl constraints/ldb_nibble_func.sdc)
$(STAMPS)/nibble.lib: $(STAMPS)/nibble.lib.hash $(STAMPS)/nibble.final
	@mkdir -p $(NIBBLE_VIEWS)
	$(call level_view,ldb_nibble,slow)
	$(call level_view,ldb_nibble,typical)
	$(call level_view,ldb_nibble,fast)
	touch $@

abstract-nibble: $(STAMPS)/nibble.lef $(STAMPS)/nibble.lib

# top
CORE_CONFIG := flow/ldb_core/config.mk flow/ldb_core/dont_use.mk flow/ldb_core/flow.sdc constraints/ldb_core_func.sdc \
  $(COMMON_FLOW)

# The top's stages up to routing follow the partition's abstract by its
# content: they are hashed once the partition's LEF is built, so that an
# ECO of the partition that leaves its pins and blockages as they were does
# not rebuild the top from synthesis. Its timing views reach the top at the
# ECO stage, which times and balances the top again on them.
$(STAMPS)/core.synth.hash: $(STAMPS)/nibble.lef FORCE
	$(call hash,$(LDB_ALL_RTL) $(CORE_CONFIG) flow/common/scan_swap.tcl $(NIBBLE_VIEWS)/ldb_nibble.lef)
$(STAMPS)/core.synth: $(STAMPS)/core.synth.hash | $(STAMPS)/nibble.lef $(STAMPS)/nibble.lib
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	$(call scan_swap,ldb_core)
	touch $@
synth-core: $(STAMPS)/core.synth

$(STAMPS)/core.floorplan.hash: $(STAMPS)/core.synth.hash FORCE
	$(call hash,$(STAMPS)/core.synth.hash flow/ldb_core/floorplan.tcl flow/ldb_core/pdn.tcl)
$(STAMPS)/core.floorplan: $(STAMPS)/core.floorplan.hash $(STAMPS)/core.synth
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" do-floorplan
	touch $@
floorplan-core: $(STAMPS)/core.floorplan

$(STAMPS)/core.place.hash: $(STAMPS)/core.floorplan.hash FORCE
	$(call hash,$(STAMPS)/core.floorplan.hash flow/common/scan_stitch.tcl flow/common/spares.tcl \
	  flow/ldb_core/place_post.tcl flow/ldb_core/scan_tail.tcl flow/ldb_core/ctl_bus.tcl flow/common/supply_connect.tcl)
$(STAMPS)/core.place: $(STAMPS)/core.place.hash $(STAMPS)/core.floorplan
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" do-place
	touch $@
place-core: $(STAMPS)/core.place

# The tree is balanced against the partition's insertion delay in the views
# at hand; the ECO stage balances it again on the final ones.
$(STAMPS)/core.cts.hash: $(STAMPS)/core.place.hash FORCE
	$(call hash,$(STAMPS)/core.place.hash flow/ldb_core/cts_pre.tcl flow/ldb_core/cts_post.tcl flow/common/clock_means.tcl \
	  flow/common/parasitics.tcl)
$(STAMPS)/core.cts: $(STAMPS)/core.cts.hash $(STAMPS)/core.place
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" do-cts
	touch $@
cts-core: $(STAMPS)/core.cts

# The ctl_ bus is routed with wide M6 and M7 (flow/ldb_core/route_pre.tcl).
$(STAMPS)/core.route.hash: $(STAMPS)/core.cts.hash FORCE
	$(call hash,$(STAMPS)/core.cts.hash flow/common/supply_connect.tcl flow/ldb_core/route_pre.tcl)
$(STAMPS)/core.route: $(STAMPS)/core.route.hash $(STAMPS)/core.cts
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" \
	  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/ldb_core/route_pre.tcl do-route
	touch $@
route-core: $(STAMPS)/core.route

$(STAMPS)/core.eco.hash: $(STAMPS)/core.route.hash $(STAMPS)/nibble.lib FORCE
	$(call hash,$(STAMPS)/core.route.hash flow/common/eco.tcl flow/common/eco_edits.tcl flow/common/clock_means.tcl \
	  flow/ldb_core/eco_clocks.tcl $(foreach view,slow typical fast,$(NIBBLE_VIEWS)/ldb_nibble_$(view).lib))
$(STAMPS)/core.eco: $(STAMPS)/core.eco.hash $(STAMPS)/core.route | $(STAMPS)/nibble.lib
	$(call eco,ldb_core,10)
	touch $@
eco-core: $(STAMPS)/core.eco

# Slew on long wires: a buffer halfway along the wire to a pin that the ECO
# stage leaves over its limit (flow/ldb_core/eco_wire.tcl)
$(STAMPS)/core.wire.hash: $(STAMPS)/core.eco.hash FORCE
	$(call hash,$(STAMPS)/core.eco.hash flow/ldb_core/eco_wire.tcl flow/ldb_core/eco_clocks.tcl)
$(STAMPS)/core.wire: $(STAMPS)/core.wire.hash $(STAMPS)/core.eco
	rm -f $(call results,ldb_core)/5_5_wire.odb
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" \
	  RUN_SCRIPT=$(CURDIR)/flow/ldb_core/eco_wire.tcl RUN_LOG_NAME_STEM=5_5_wire run > /dev/null
	test -s $(call results,ldb_core)/5_5_wire.odb
	cp $(call results,ldb_core)/5_5_wire.odb $(call results,ldb_core)/5_route.odb
	touch $@

# final report and GDS with the partition's layout merged in, and a picture
$(STAMPS)/core.final.hash: $(STAMPS)/core.wire.hash FORCE
	$(call hash,$(STAMPS)/core.wire.hash flow/ldb_core/final_pre.tcl)
$(STAMPS)/core.final: $(STAMPS)/core.final.hash $(STAMPS)/core.wire
	$(call orfs,ldb_core) DONT_USE_CELLS="$(LDB_CORE_DONT_USE)" do-finish do-gds
	@mkdir -p build/be-core
	python3 scripts/layout_image.py $(call results,ldb_core)/6_final.def build/be-core/ldb_core_final.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NIBBLE_VIEWS)/ldb_nibble.lef
	python3 scripts/floorplan_image.py $(call results,ldb_core)/6_final.def build/be-core/ldb_core_floorplan.png \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(NIBBLE_VIEWS)/ldb_nibble.lef
	touch $@
final-core: $(STAMPS)/core.final

.PHONY: cts-core route-core final-core abstract-core bumps

# The bump table in the top's sign-off configuration is generated from its
# grid and committed.
bumps: $(STAMPS)/core.floorplan
	scripts/update_bumps.sh $(call results,ldb_core)/2_floorplan.odb

$(STAMPS)/core.views.hash: $(STAMPS)/core.final.hash $(STAMPS)/nibble.lib.hash FORCE
	$(call hash,$(STAMPS)/core.final.hash $(STAMPS)/nibble.lib.hash flow/common/abstract.tcl \
	  constraints/ldb_core_func.sdc)
$(STAMPS)/core.views: $(STAMPS)/core.views.hash $(STAMPS)/core.final $(STAMPS)/nibble.lib
	@mkdir -p $(CORE_VIEWS)
	$(call level_view,ldb_core,lef)
	$(call level_view,ldb_core,slow,LDB_PARTITION_VIEWS=$(NIBBLE_VIEWS))
	$(call level_view,ldb_core,typical,LDB_PARTITION_VIEWS=$(NIBBLE_VIEWS))
	$(call level_view,ldb_core,fast,LDB_PARTITION_VIEWS=$(NIBBLE_VIEWS))
	touch $@
abstract-core: $(STAMPS)/core.views

# cells, utilization, threshold-voltage mix and slow-corner timing of both
# placed databases
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(NLDM)/fakeram7_64x256.lib
reports: place-nibble place-core abstract-nibble
	LDB_DB=$(call results,ldb_nibble)/3_place.odb openroad -exit -no_init flow/common/cell_report.tcl \
	  > $(BUILD)/ldb_nibble_cells.txt
	LDB_DB=$(call results,ldb_core)/3_place.odb openroad -exit -no_init flow/common/cell_report.tcl \
	  > $(BUILD)/ldb_core_cells.txt
	LDB_DB=$(call results,ldb_nibble)/3_place.odb LDB_SDC=constraints/ldb_nibble_func.sdc LDB_LIBS="$(SLOW_LIBS)" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/common/timing_report.tcl > $(BUILD)/ldb_nibble_timing.txt
	LDB_DB=$(call results,ldb_core)/3_place.odb LDB_SDC=constraints/ldb_core_func.sdc \
	  LDB_LIBS="$(SLOW_LIBS) $(NIBBLE_VIEWS)/ldb_nibble_slow.lib" \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/common/timing_report.tcl > $(BUILD)/ldb_core_timing.txt
	grep -h "^cells\|^macros\|^LVT\|^FAIL" $(BUILD)/ldb_nibble_cells.txt $(BUILD)/ldb_core_cells.txt
	grep -h "WNS" $(BUILD)/ldb_nibble_timing.txt $(BUILD)/ldb_core_timing.txt

# constraints and taps of both levels on their placed databases
early: place-nibble place-core
	signoff run signoff/ldb_nibble.toml --early $(call results,ldb_nibble)/3_place.odb
	signoff run signoff/ldb_core.toml --early $(call results,ldb_core)/3_place.odb

clean:
	rm -rf $(BUILD)

# checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# own checks on the built levels
CHECKS := $(CURDIR)/build/checks
CHECK_STAGE ?= 3_place
.PHONY: checks check-floorplan check-reset-x check-scan-shift check-vt check-cells check-spares check-b0 \
  check-clocks check-cases
checks: check-floorplan check-reset-x check-scan-shift check-vt check-cells check-spares check-b0 check-clocks

check-floorplan:
	FP_LEVEL=ldb_nibble FP_ODB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb FP_CONFIG=flow/ldb_nibble/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	FP_LEVEL=ldb_core FP_ODB=$(call results,ldb_core)/$(CHECK_STAGE).odb FP_CONFIG=flow/ldb_core/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

check-reset-x:
	CHECK_BUILD=$(CHECKS) scripts/check_reset_x.sh

check-scan-shift:
	status=0; \
	CHECK_BUILD=$(CHECKS) scripts/check_scan_shift.sh $(call results,ldb_nibble)/$(CHECK_STAGE).odb ldb_nibble || status=1; \
	CHECK_BUILD=$(CHECKS) scripts/check_scan_shift.sh $(call results,ldb_core)/$(CHECK_STAGE).odb ldb_core \
	  $(call results,ldb_nibble)/$(CHECK_STAGE).odb || status=1; \
	exit $$status

check-vt:
	status=0; \
	VT_DESIGN=$(call results,ldb_nibble)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_vt_share.tcl || status=1; \
	VT_DESIGN=$(call results,ldb_core)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_vt_share.tcl || status=1; \
	exit $$status

# Each check of both levels runs on the top too when the partition fails.
check-spares:
	status=0; \
	SPARE_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_spares.tcl || status=1; \
	SPARE_DB=$(call results,ldb_core)/$(CHECK_STAGE).odb SPARE_PARTITION_DB=$(call results,ldb_nibble)/6_final.odb \
	  openroad -exit -no_init scripts/check_spares.tcl || status=1; \
	exit $$status

check-b0:
	KEEP_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_b0_keep.tcl

# Clock trees from the clock-tree stage on; the final stage has its SPEF.
CLOCK_STAGE = $(if $(filter 3_place,$(CHECK_STAGE)),4_cts,$(CHECK_STAGE))
clock_spef = $(if $(wildcard $(call results,$(1))/$(CLOCK_STAGE).spef),CLOCK_SPEF=$(call results,$(1))/$(CLOCK_STAGE).spef)
check-clocks:
	status=0; \
	CLOCK_DB=$(call results,ldb_nibble)/$(CLOCK_STAGE).odb CLOCK_SDC=constraints/ldb_nibble_func.sdc \
	  $(call clock_spef,ldb_nibble) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	CLOCK_DB=$(call results,ldb_core)/$(CLOCK_STAGE).odb CLOCK_SDC=constraints/ldb_core_func.sdc \
	  $(call clock_spef,ldb_core) CLOCK_VIEW_SLOW=$(NIBBLE_VIEWS)/ldb_nibble_slow.lib \
	  CLOCK_VIEW_FAST=$(NIBBLE_VIEWS)/ldb_nibble_fast.lib openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	exit $$status

# Each own check against a bad input of its own, which it must reject.
CASES := $(CURDIR)/build/checks/cases
expect_fail = if $(1) > $(CASES)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; \
  else echo "$(2): rejected as it should be"; fi
check-cases:
	@mkdir -p $(CASES)
	BAD_IN=$(call results,ldb_nibble)/$(CHECK_STAGE).odb BAD_OUT=$(CASES)/floorplan_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(CASES)/floorplan_bad_make.log 2>&1
	@$(call expect_fail,FP_LEVEL=ldb_nibble FP_ODB=$(CASES)/floorplan_bad.odb FP_CONFIG=flow/ldb_nibble/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl,floorplan)
	BAD_IN=$(call results,ldb_core)/$(CHECK_STAGE).odb BAD_OUT=$(CASES)/floorplan_channels_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_channels_bad.tcl > $(CASES)/floorplan_channels_bad_make.log 2>&1
	@$(call expect_fail,FP_LEVEL=ldb_core FP_ODB=$(CASES)/floorplan_channels_bad.odb FP_CONFIG=flow/ldb_core/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl,floorplan-channels)
	@grep -q "FAIL  channel west of" $(CASES)/floorplan-channels.log || { echo "floorplan-channels: rejected for another reason"; exit 1; }
	BAD_IN=$(call results,ldb_nibble)/$(CHECK_STAGE).odb BAD_OUT=$(CASES)/spares_bad.odb \
	  openroad -exit -no_init tests/cases/spares_missing_group.tcl > $(CASES)/spares_bad_make.log 2>&1
	@$(call expect_fail,SPARE_DB=$(CASES)/spares_bad.odb openroad -exit -no_init scripts/check_spares.tcl,spares)
	@grep -q "FAIL .* beyond 20 um" $(CASES)/spares.log || { echo "spares: rejected for another reason"; exit 1; }
	BAD_IN=$(call results,ldb_nibble)/$(CHECK_STAGE).odb BAD_OUT=$(CASES)/spares_over_cap.odb \
	  openroad -exit -no_init tests/cases/spares_over_cap.tcl > $(CASES)/spares_over_cap_make.log 2>&1
	@$(call expect_fail,SPARE_DB=$(CASES)/spares_over_cap.odb openroad -exit -no_init scripts/check_spares.tcl,spares-cap)
	@grep -q "FAIL  spare area" $(CASES)/spares-cap.log || { echo "spares-cap: rejected for another reason"; exit 1; }
	@$(call expect_fail,SPARE_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb \
	  SPARE_PARTITION_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_spares.tcl,spares-partition)
	BAD_IN=$(call results,ldb_nibble)/$(CHECK_STAGE).odb BAD_OUT=$(CASES)/b0_keep_bad.odb \
	  openroad -exit -no_init tests/cases/b0_keep_bad.tcl > $(CASES)/b0_keep_bad_make.log 2>&1
	@$(call expect_fail,KEEP_DB=$(CASES)/b0_keep_bad.odb openroad -exit -no_init scripts/check_b0_keep.tcl,b0-keep)
	BAD_IN=$(call results,ldb_nibble)/$(CLOCK_STAGE).odb BAD_OUT=$(CASES)/clock_sram_late.odb \
	  openroad -exit -no_init tests/cases/clock_sram_late.tcl > $(CASES)/clock_bad_make.log 2>&1
	@$(call expect_fail,CLOCK_DB=$(CASES)/clock_sram_late.odb CLOCK_SDC=constraints/ldb_nibble_func.sdc \
	  openroad -exit -no_init scripts/clock_report.tcl,clocks)
	@$(call expect_fail,VT_DESIGN=tests/cases/vt_share_bad.v openroad -exit -no_init scripts/check_vt_share.tcl,vt-share)
	@$(call expect_fail,CELLS_NIBBLE_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb \
	  CELLS_CORE_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb openroad -exit -no_init scripts/check_cell_counts.tcl,cell-counts)

# Timing views against the final netlists and parasitics, at every corner
# and each in a session of its own. The top reads the partition's view of
# the same corner.
check_views = VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(call results,$(1))/6_final.odb \
  VIEWS_SPEF=$(call results,$(1))/6_final.spef VIEWS_LIB=$(BUILD)/views/$(1)/$(1)_$(2).lib $(3) \
  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_views.tcl
.PHONY: check-views check-cases-views
check-views: $(STAMPS)/nibble.lib $(STAMPS)/core.views
	status=0; \
	for corner in slow typical fast; do \
	  $(call check_views,ldb_nibble,$$corner) || status=1; \
	done; \
	for corner in slow typical fast; do \
	  $(call check_views,ldb_core,$$corner,VIEWS_PARTITION=$(NIBBLE_VIEWS)/ldb_nibble_$$corner.lib) || status=1; \
	done; \
	exit $$status

# Two bad inputs: the partition's slow view with one early clock-to-output
# arc removed, and the partition timed with a driving cell on its clock port
check-cases-views: $(STAMPS)/nibble.lib
	@mkdir -p $(CASES)
	python3 tests/cases/views_early_removed.py $(NIBBLE_VIEWS)/ldb_nibble_slow.lib $(CASES)/views_early_removed.lib \
	  > $(CASES)/views_early_removed.pin
	@$(call expect_fail,VIEWS_LEVEL=ldb_nibble VIEWS_CORNER=slow VIEWS_DB=$(call results,ldb_nibble)/6_final.odb \
	  VIEWS_SPEF=$(call results,ldb_nibble)/6_final.spef VIEWS_LIB=$(CASES)/views_early_removed.lib \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_views.tcl,views-early)
	@grep "^FAIL .*) early:" $(CASES)/views-early.log | grep -qF ": $$(cat $(CASES)/views_early_removed.pin) from" \
	  || { echo "views-early: rejected for another reason"; exit 1; }
	sed '$$a set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]' constraints/ldb_nibble_func.sdc \
	  > $(CASES)/views_driver.sdc
	@$(call expect_fail,VIEWS_LEVEL=ldb_nibble VIEWS_CORNER=slow VIEWS_DB=$(call results,ldb_nibble)/6_final.odb \
	  VIEWS_SPEF=$(call results,ldb_nibble)/6_final.spef VIEWS_LIB=$(NIBBLE_VIEWS)/ldb_nibble_slow.lib \
	  VIEWS_SDC=$(CASES)/views_driver.sdc \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_views.tcl,views-driver)
	@grep -q "driving cell in the reference's constraints: .*get_ports {clk}" $(CASES)/views-driver.log \
	  || { echo "views-driver: rejected for another reason"; exit 1; }

check-cells:
	CELLS_NIBBLE_DB=$(call results,ldb_nibble)/$(CHECK_STAGE).odb CELLS_CORE_DB=$(call results,ldb_core)/$(CHECK_STAGE).odb \
	  openroad -exit -no_init scripts/check_cell_counts.tcl

# Whole sign-off: both levels to GDS, sign-off of the partition and then of
# the top, each into its own folder, and our own checks on the final
# databases. Every step runs even after one fails, so that a single run
# lists all that is open, and the target fails at the end. With make -j2 the
# partition's sign-off runs while the top is built.
#
# Each level is signed off once in a run. The list of failed targets at the
# end names every level whose report.json does not read PASS (or PARTIAL,
# when SIGNOFF_ONLY leaves checks out), besides the marks of our own checks,
# so that a level is named whatever its exit status was and however often
# it ran. Before, the run signed off the B0 levels a second time through
# signoff-b0, each sign-off first deleted its own mark, and the list kept
# only the last outcome; and a verdict with exit status 0 (OPEN, PARTIAL)
# left no mark at all. signoff-b0's own list asked ls for all three B0
# marks at once, which fails when one of them is missing, so it named none
# unless all three had failed.
SIGNOFF_NIBBLE := build/signoff-nibble-full
SIGNOFF_CORE := build/signoff-core-full
SIGNOFF_NIBBLE_B0 := build/signoff-nibble-b0
SIGNOFF_CORE_B0 := build/signoff-core-b0
SIGNOFF_FAILED := build/signoff-failed
# The release bars judge all four configurations: nothing may be open, extra
# benches do not count, and the main figures must lie within 2% of
# runs/signoff.csv. SIGNOFF_BARS= leaves them out while working. Sign-off
# writes that record only in a run without the bars (signoff-record).
SIGNOFF_BARS ?= --release
# The folder of the four configurations, and the checks to run (all when
# empty); the bad input of check-cases-signoff sets both.
SIGNOFF_CONFIGS ?= signoff
SIGNOFF_ONLY ?=
signoff_level = @mkdir -p $(SIGNOFF_FAILED) && rm -f $(SIGNOFF_FAILED)/$(1) && \
  echo "signoff run $(SIGNOFF_CONFIGS)/$(1).toml --out $(2)" && \
  signoff run $(SIGNOFF_CONFIGS)/$(1).toml --out $(2) -j $(NUM_CORES) $(SIGNOFF_BARS) \
    $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) || echo $(1) > $(SIGNOFF_FAILED)/$(1)
# The failed levels: a missing report, or a verdict other than PASS (PARTIAL
# too under SIGNOFF_ONLY).
SIGNOFF_VERDICTS := PASS $(if $(SIGNOFF_ONLY),PARTIAL)
signoff_verdicts = for pair in $(1); do \
    level=$${pair%%=*}; report=$${pair\#*=}/report.json; \
    verdict=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null) \
      || verdict=none; \
    case " $(SIGNOFF_VERDICTS) " in *" $$verdict "*) ;; \
      *) echo "$$level: sign-off verdict $$verdict ($$report)"; echo $$level > $(SIGNOFF_FAILED)/$$level;; esac; \
  done
SIGNOFF_A0_PAIRS := ldb_nibble=$(SIGNOFF_NIBBLE) ldb_core=$(SIGNOFF_CORE)
SIGNOFF_B0_PAIRS := ldb_nibble_b0=$(SIGNOFF_NIBBLE_B0) ldb_core_b0=$(SIGNOFF_CORE_B0)
.PHONY: signoff signoff-nibble signoff-core flat-timing handoff signoff-levels signoff-summary
signoff-nibble: final-nibble
	$(call signoff_level,ldb_nibble,$(SIGNOFF_NIBBLE))
signoff-core: signoff-nibble final-core
	$(call signoff_level,ldb_core,$(SIGNOFF_CORE))
signoff-levels: signoff-core signoff-core-b0
signoff: signoff-levels
	@rm -f $(SIGNOFF_FAILED)/checks $(SIGNOFF_FAILED)/check-views $(SIGNOFF_FAILED)/check-cases \
	  $(SIGNOFF_FAILED)/flat-timing $(SIGNOFF_FAILED)/check-cases-flat $(SIGNOFF_FAILED)/checks-b0 \
	  $(SIGNOFF_FAILED)/check-cases-signoff
	$(MAKE) -k checks CHECK_STAGE=6_final || echo checks > $(SIGNOFF_FAILED)/checks
	$(MAKE) check-views || echo check-views > $(SIGNOFF_FAILED)/check-views
	$(MAKE) -k check-cases check-cases-views CHECK_STAGE=6_final || echo check-cases > $(SIGNOFF_FAILED)/check-cases
	$(MAKE) flat-timing || echo flat-timing > $(SIGNOFF_FAILED)/flat-timing
	$(MAKE) check-cases-flat || echo check-cases-flat > $(SIGNOFF_FAILED)/check-cases-flat
	$(MAKE) -k checks-b0 || echo checks-b0 > $(SIGNOFF_FAILED)/checks-b0
	$(MAKE) check-cases-signoff || echo check-cases-signoff > $(SIGNOFF_FAILED)/check-cases-signoff
	@rm -f $(SIGNOFF_FAILED)/handoff
	$(MAKE) handoff || echo handoff > $(SIGNOFF_FAILED)/handoff
	@$(MAKE) --no-print-directory signoff-summary

# The list of failed targets: the four levels by their reports, and the
# marks that the steps above left.
signoff-summary:
	@mkdir -p $(SIGNOFF_FAILED)
	@$(call signoff_verdicts,$(SIGNOFF_A0_PAIRS) $(SIGNOFF_B0_PAIRS))
	@if [ -n "$$(ls $(SIGNOFF_FAILED))" ]; then echo "signoff failed:" $$(ls $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: every level PASS and every own check passed"

flat-timing:
	scripts/flat_timing.sh $(SIGNOFF_NIBBLE) $(SIGNOFF_CORE)

# Record of the main figures (runs/signoff.csv), renewed after a release run
# on the same databases, each configuration in a run and a folder of its own.
# RECORD_ONLY names the checks whose figures moved, so that the rest of a run
# can be left out.
RECORD_CONFIGS := ldb_nibble ldb_core ldb_nibble_b0 ldb_core_b0
.PHONY: signoff-record $(addprefix record-,$(RECORD_CONFIGS))
signoff-record: $(addprefix record-,$(RECORD_CONFIGS))
$(addprefix record-,$(RECORD_CONFIGS)): record-%:
	signoff run signoff/$*.toml --out build/record-$* -j $(NUM_CORES) --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY))

# Flat timing's bad inputs, on the sign-off runs at one corner: a loaded net
# whose parasitics are cut must fail as unannotated, and a constraint that
# tightens the clock must fail on slack.
.PHONY: check-cases-flat
check-cases-flat:
	@mkdir -p $(CASES)
	BAD_IN=$(SIGNOFF_CORE) BAD_OUT=$(CASES)/flat_cut tclsh tests/cases/flat_timing_cut_net.tcl \
	  > $(CASES)/flat_cut_make.log 2>&1
	@$(call expect_fail,FLAT_BUILD=$(CASES)/flat_cut_run FLAT_MODES=func FLAT_CORNERS=SS \
	  scripts/flat_timing.sh $(SIGNOFF_NIBBLE) $(CASES)/flat_cut,flat-cut)
	@tr -d '\\' < $(CASES)/flat_cut_run/reports/func_SS.unannotated.rpt | grep -qxF "$$(cat $(CASES)/flat_cut/cut_driver.txt)" \
	  || { echo "flat-cut: rejected for another reason"; exit 1; }
	@$(call expect_fail,FLAT_BUILD=$(CASES)/flat_sdc_run FLAT_MODES=func FLAT_CORNERS=SS FLAT_EXTRA_SDC=tests/cases/flat_timing_bad.sdc \
	  scripts/flat_timing.sh $(SIGNOFF_NIBBLE) $(SIGNOFF_CORE),flat-sdc)

# the same on the final databases, with our own extraction, before whole
# sign-off runs exist
.PHONY: flat-timing-db
flat-timing-db:
	scripts/flat_timing.sh --db $(call results,ldb_nibble)/6_final.odb $(call results,ldb_core)/6_final.odb

# B0, a metal-only change applied to the A0 final databases. The patches in
# eco/ apply to copies of rtl/, tb/ and model/ under build/b0, which also
# holds the B0 synthesis (the reference for equivalence), the ECO's
# databases, the partition's views and the top's GDS.
B0 := $(CURDIR)/build/b0
B0_BUILD := $(B0)/flow
B0_STAMPS := $(B0_BUILD)/stamps
B0_PATCHES := $(sort $(wildcard eco/*.patch))
B0_NIBBLE_RTL := $(patsubst $(LDB_ROOT)/rtl/%,$(B0)/rtl/%,$(LDB_NIBBLE_RTL))
B0_ALL_RTL := $(patsubst $(LDB_ROOT)/rtl/%,$(B0)/rtl/%,$(LDB_ALL_RTL))
B0_NIBBLE_VIEWS := $(B0_BUILD)/views/ldb_nibble
b0_results = $(B0_BUILD)/results/asap7/$(1)/base
b0_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(B0_BUILD) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
b0_view = LDB_LEVEL=ldb_nibble LDB_VIEW=$(1) LDB_ROOT=$(CURDIR) LDB_RESULTS=$(call b0_results,ldb_nibble) \
  LDB_VIEWS=$(B0_NIBBLE_VIEWS) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) \
  flow/common/abstract.tcl > $(B0_NIBBLE_VIEWS)/$(1).log 2>&1
.PHONY: b0 b0-sources b0-nibble b0-core b0-frozen signoff-b0 check-b0-xor check-b0-spares check-cases-b0 \
  check-cases-signoff
b0: b0-core

# Sources: copies with the patches applied, and the design files, which
# name the copies.
$(B0_STAMPS)/sources.hash: FORCE
	@test -n "$(B0_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	$(call hash,$(LDB_ALL_RTL) $(wildcard tb/*.sv model/*.sv) design.json designs/ldb_nibble.json $(B0_PATCHES))
$(B0_STAMPS)/sources: $(B0_STAMPS)/sources.hash
	rm -rf $(B0)/rtl $(B0)/tb $(B0)/model $(B0)/designs
	mkdir -p $(B0)/designs
	cp -r rtl tb model $(B0)/
	for patch in $(B0_PATCHES); do patch -p1 --fuzz=0 -d $(B0) --no-backup-if-mismatch < $$patch || exit 1; done
	for json in design.json designs/ldb_nibble.json; do \
	  sed -e 's#"rtl/#"build/b0/rtl/#; s#"tb/#"build/b0/tb/#; s#"model/#"build/b0/model/#' \
	      -e 's#"\(+test=[^"]*\)"#"\1 +stepping=b0"#' $$json > $(B0)/$$json || exit 1; \
	done
	touch $@
b0-sources: $(B0_STAMPS)/sources

# Partition: synthesis of the patched RTL, the ECO on the A0 final
# database, which writes 6_1_fill.odb and .sdc, then the final report, the
# GDS and the views. The ECO script's name stands for the one in eco/.
$(B0_STAMPS)/nibble.synth: $(B0_STAMPS)/sources $(STAMPS)/nibble.synth
	$(call b0_orfs,ldb_nibble) VERILOG_FILES="$(B0_NIBBLE_RTL)" DONT_USE_CELLS="$(LDB_SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys
	touch $@
$(B0_STAMPS)/nibble.final: $(B0_STAMPS)/nibble.synth $(STAMPS)/nibble.final eco/ldb_nibble_b0.tcl
	rm -f $(call b0_results,ldb_nibble)/6_1_fill.odb
	LDB_A0_DB=$(call results,ldb_nibble)/6_final.odb LDB_B0_NETLIST=$(call b0_results,ldb_nibble)/1_2_yosys.v \
	  $(call b0_orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" RUN_SCRIPT=$(CURDIR)/eco/ldb_nibble_b0.tcl \
	  RUN_LOG_NAME_STEM=6_0_b0_eco run > /dev/null
	test -s $(call b0_results,ldb_nibble)/6_1_fill.odb
	$(call b0_orfs,ldb_nibble) DONT_USE_CELLS="$(LDB_DONT_USE)" do-6_report do-gds
	touch $@
$(B0_STAMPS)/nibble.views: $(B0_STAMPS)/nibble.final
	@mkdir -p $(B0_NIBBLE_VIEWS)
	$(call b0_view,lef)
	$(call b0_view,slow)
	$(call b0_view,typical)
	$(call b0_view,fast)
	touch $@
b0-nibble: $(B0_STAMPS)/nibble.views

# The except list of the partition's B0 [frozen] table, written from the two
# databases. signoff/ldb_nibble_b0.frozen.toml is its committed copy, which
# sign-off holds equal to this one; b0-frozen renews it.
$(B0)/frozen/ldb_nibble.toml: $(B0_STAMPS)/nibble.final
	@mkdir -p $(dir $@) && rm -f $@
	A0_DB=$(call results,ldb_nibble)/6_final.odb B0_DB=$(call b0_results,ldb_nibble)/6_final.odb B0_FROZEN_OUT=$@ \
	  openroad -exit -no_init scripts/check_b0_spares.tcl > $(B0)/frozen/ldb_nibble.log 2>&1 || true
	test -s $@
b0-frozen: $(B0)/frozen/ldb_nibble.toml
	cp $< signoff/ldb_nibble_b0.frozen.toml

# Top: its own RTL synthesised again for equivalence, and the A0 database
# and DEF as they are, with a GDS that merges the B0 partition.
$(B0_STAMPS)/core.final: $(B0_STAMPS)/nibble.views $(STAMPS)/core.final
	$(call b0_orfs,ldb_core) VERILOG_FILES="$(B0_ALL_RTL)" LDB_NIBBLE_VIEWS=$(B0_NIBBLE_VIEWS) \
	  DONT_USE_CELLS="$(LDB_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(foreach file,6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef,$(call results,ldb_core)/$(file)) \
	  $(call b0_results,ldb_core)/
	$(call b0_orfs,ldb_core) LDB_NIBBLE_VIEWS=$(B0_NIBBLE_VIEWS) \
	  ADDITIONAL_GDS=$(call b0_results,ldb_nibble)/6_final.gds DONT_USE_CELLS="$(LDB_DONT_USE)" do-gds
	touch $@
b0-core: $(B0_STAMPS)/core.final

# Views of the B0 top, from the A0 top's database with the B0 partition's
# views, for hand-off.
B0_CORE_VIEWS := $(B0_BUILD)/views/ldb_core
b0_core_view = LDB_LEVEL=ldb_core LDB_VIEW=$(1) LDB_ROOT=$(CURDIR) LDB_RESULTS=$(call b0_results,ldb_core) \
  LDB_VIEWS=$(B0_CORE_VIEWS) LDB_PARTITION_VIEWS=$(B0_NIBBLE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -threads $(NUM_CORES) flow/common/abstract.tcl > $(B0_CORE_VIEWS)/$(1).log 2>&1
$(B0_STAMPS)/core.views: $(B0_STAMPS)/core.final
	@mkdir -p $(B0_CORE_VIEWS)
	$(call b0_core_view,lef)
	$(call b0_core_view,slow)
	$(call b0_core_view,typical)
	$(call b0_core_view,fast)
	touch $@

# Sign-off of both B0 levels and the B0 checks, on the pattern of signoff.
# The partition's metal change and sign-off need only the A0 partition, so
# under make -j3 they run beside the top's flow, and the B0 top's sign-off
# beside the A0 top's.
.PHONY: signoff-nibble-b0 signoff-core-b0 checks-b0
signoff-nibble-b0: b0-nibble $(B0)/frozen/ldb_nibble.toml
	$(call signoff_level,ldb_nibble_b0,$(SIGNOFF_NIBBLE_B0))
signoff-core-b0: signoff-nibble-b0 b0-core
	$(call signoff_level,ldb_core_b0,$(SIGNOFF_CORE_B0))
checks-b0: check-b0-xor check-b0-spares check-cases-b0
signoff-b0: signoff-core-b0
	@rm -f $(SIGNOFF_FAILED)/checks-b0
	$(MAKE) -k checks-b0 || echo checks-b0 > $(SIGNOFF_FAILED)/checks-b0
	@$(call signoff_verdicts,$(SIGNOFF_B0_PAIRS))
	@failed=$$(cd $(SIGNOFF_FAILED) && ls | grep -x -e ldb_nibble_b0 -e ldb_core_b0 -e checks-b0); \
	  if [ -n "$$failed" ]; then echo "B0 signoff failed:" $$failed; exit 1; fi

# A0 against B0 below M1 (GDS XOR) and in placement (DEF), at both levels
check-b0-xor:
	status=0; \
	for level in ldb_nibble ldb_core; do \
	  python3 scripts/check_b0_xor.py $(call results,$$level)/6_final.gds $(call b0_results,$$level)/6_final.gds \
	    $(call results,$$level)/6_final.def $(call b0_results,$$level)/6_final.def || status=1; \
	done; \
	exit $$status

# The spare rule after B0. The top has no B0 cluster.
check-b0-spares:
	status=0; \
	A0_DB=$(call results,ldb_nibble)/6_final.odb B0_DB=$(call b0_results,ldb_nibble)/6_final.odb \
	  openroad -exit -no_init scripts/check_b0_spares.tcl || status=1; \
	A0_DB=$(call results,ldb_core)/6_final.odb B0_DB=$(call b0_results,ldb_core)/6_final.odb B0_CLUSTERS= \
	  openroad -exit -no_init scripts/check_b0_spares.tcl || status=1; \
	exit $$status

# Bad B0 stand-ins made from the A0 final partition, which the B0 checks
# must reject: a used grid group, and a cell moved one site in the GDS and
# in the DEF. A legal use of the DQS cluster must pass.
A0_NIBBLE = $(call results,ldb_nibble)/6_final
check-cases-b0:
	@mkdir -p $(CASES)
	BAD_IN=$(A0_NIBBLE).odb BAD_OUT=$(CASES)/b0_spares_bad.odb \
	  openroad -exit -no_init tests/cases/b0_spares_used.tcl > $(CASES)/b0_spares_bad_make.log 2>&1
	@$(call expect_fail,A0_DB=$(A0_NIBBLE).odb B0_DB=$(CASES)/b0_spares_bad.odb \
	  openroad -exit -no_init scripts/check_b0_spares.tcl,b0-spares)
	BAD_IN=$(A0_NIBBLE).odb BAD_OUT=$(CASES)/b0_spares_cluster.odb SPARE_GROUP=spare_dqs_0 \
	  openroad -exit -no_init tests/cases/b0_spares_used.tcl > $(CASES)/b0_spares_cluster_make.log 2>&1
	A0_DB=$(A0_NIBBLE).odb B0_DB=$(CASES)/b0_spares_cluster.odb \
	  openroad -exit -no_init scripts/check_b0_spares.tcl > $(CASES)/b0_spares_cluster.log 2>&1 \
	  || { echo "b0-spares: a legal use of the DQS cluster was rejected"; exit 1; }
	python3 tests/cases/b0_xor_moved_cell.py $(A0_NIBBLE).gds $(A0_NIBBLE).def $(CASES)/b0_xor_bad.gds \
	  $(CASES)/b0_xor_bad.def > $(CASES)/b0_xor_bad_make.log 2>&1
	@$(call expect_fail,python3 scripts/check_b0_xor.py $(A0_NIBBLE).gds $(CASES)/b0_xor_bad.gds \
	  $(A0_NIBBLE).def $(A0_NIBBLE).def,b0-xor-gds)
	@$(call expect_fail,python3 scripts/check_b0_xor.py $(A0_NIBBLE).gds $(A0_NIBBLE).gds \
	  $(A0_NIBBLE).def $(CASES)/b0_xor_bad.def,b0-xor-placement)

# The run's list of failed targets against a bad input: copies of the four
# configurations in which the B0 top's design file is missing. The run's own
# steps take them in order, on the design check alone and into folders of
# the cases: the four sign-offs (signoff-levels), the B0 step that follows
# them in the run (checks-b0) with the good configurations, as if the level
# were signed off again there, and the list (signoff-summary). The list must
# name ldb_core_b0 and no other level. Before the mend, the run's B0 step
# signed the B0 levels off again, and a level that passed there was dropped
# from the list.
SIGNOFF_CASE := $(CASES)/signoff-list
signoff_case = $(MAKE) --no-print-directory $(1) SIGNOFF_CONFIGS=$(SIGNOFF_CASE)/$(2) \
  SIGNOFF_ONLY=design SIGNOFF_BARS= SIGNOFF_FAILED=$(SIGNOFF_CASE)/failed \
  SIGNOFF_NIBBLE=$(SIGNOFF_CASE)/nibble SIGNOFF_CORE=$(SIGNOFF_CASE)/core \
  SIGNOFF_NIBBLE_B0=$(SIGNOFF_CASE)/nibble-b0 SIGNOFF_CORE_B0=$(SIGNOFF_CASE)/core-b0
check-cases-signoff:
	@rm -rf $(SIGNOFF_CASE) && mkdir -p $(SIGNOFF_CASE)/bad $(SIGNOFF_CASE)/good
	cp signoff/ldb_nibble.toml signoff/ldb_core.toml signoff/ldb_nibble_b0.toml signoff/ldb_core_b0.toml $(SIGNOFF_CASE)/good/
	cp signoff/ldb_nibble.toml signoff/ldb_core.toml signoff/ldb_nibble_b0.toml $(SIGNOFF_CASE)/bad/
	sed 's#^design = .*#design = "$(patsubst $(CURDIR)/%,%,$(SIGNOFF_CASE))/missing-design.json"#' \
	  signoff/ldb_core_b0.toml > $(SIGNOFF_CASE)/bad/ldb_core_b0.toml
	@grep -q 'missing-design.json' $(SIGNOFF_CASE)/bad/ldb_core_b0.toml
	@$(call expect_fail,{ $(call signoff_case,signoff-levels,bad); $(call signoff_case,checks-b0,good); \
	  $(call signoff_case,signoff-summary,good); },signoff-list)
	@grep -q "^signoff failed: ldb_core_b0$$" $(CASES)/signoff-list.log \
	  || { echo "signoff-list: the list does not name ldb_core_b0 alone"; grep "^signoff failed" $(CASES)/signoff-list.log; exit 1; }

# Hand-off views of both levels and both revisions: GDS, LEF and Liberty
# from the flow, the netlist and parasitics that sign-off extracted, and the
# constraints by mode. It reads the sign-off folders, so it runs after make
# signoff.
HANDOFF := build/handoff
handoff_level = mkdir -p $(HANDOFF)/$(1)/$(2) && \
  cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds && \
  cp $(4)/$(2).lef $(foreach view,slow typical fast,$(4)/$(2)_$(view).lib) $(HANDOFF)/$(1)/$(2)/ && \
  cp $(5)/layout/final.v $(HANDOFF)/$(1)/$(2)/$(2).v && \
  for corner in SS TT FF; do cp $(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; done && \
  cp constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $(HANDOFF)/$(1)/$(2)/
handoff: abstract-core $(B0_STAMPS)/core.views
	rm -rf $(HANDOFF)
	$(call handoff_level,a0,ldb_nibble,$(call results,ldb_nibble),$(NIBBLE_VIEWS),$(SIGNOFF_NIBBLE))
	$(call handoff_level,a0,ldb_core,$(call results,ldb_core),$(CORE_VIEWS),$(SIGNOFF_CORE))
	$(call handoff_level,b0,ldb_nibble,$(call b0_results,ldb_nibble),$(B0_NIBBLE_VIEWS),$(SIGNOFF_NIBBLE_B0))
	$(call handoff_level,b0,ldb_core,$(call b0_results,ldb_core),$(B0_CORE_VIEWS),$(SIGNOFF_CORE_B0))
	cp runs/runs.rst runs/signoff.csv $(HANDOFF)/

# Tables of doc/integration.rst from the hand-off and the sign-off reports,
# after make signoff, with the run's name in RUN
.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py $(HANDOFF) $(SIGNOFF_NIBBLE) $(SIGNOFF_CORE) $(SIGNOFF_NIBBLE_B0) \
	  $(SIGNOFF_CORE_B0) '$(RUN)' $$(git rev-parse --short HEAD)
