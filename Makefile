# ============================================================================
# Makefile
# Synthesis, layout stages and models of both levels
# ============================================================================

THREADS ?= 4
BUILD   ?= build
RTL_DIR ?= rtl
PYTHON  := python3
STAMP   := $(PYTHON) scripts/stamp.py

include flow/platform.mk
include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all cell-kinds synth-slice floorplan-slice pdn-slice scan-slice gpl-slice place-slice abstract-slice \
        cts-slice groute-slice route-slice final-slice gds-slice picture-slice \
        synth-top floorplan-top pdn-top scan-top gpl-top place-top cts-top groute-top route-top \
        eco-top final-top gds-top picture-top abstract-top handoff handoff-load \
        send-order-bench send-order-bench-release send-order-unit send-order-unit-release send-order-unit-bad \
        reset-race reset-race-release \
        flat-timing sensor-timing check-timing-cases \
        equiv-slice equiv-top xcheck xcheck-bad park park-bad mutants-unit model-bad check-floorplan check-floorplan-cases check-views \
        scan-shift-slice scan-shift-top scan-faults-slice scan-faults-top scan-faults-cases scan-faults-bad \
        bumps-top check-bumps-cases \
        early-slice early-top pictures model rate-model bench r1-seeds rate-seeds rate-windows ci signoff clean FORCE

all: gds-slice

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and changes only with them, so a
# stage is redone when an input's content changes, never for a new date.
%.md5: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(STAMP_SETTINGS)

FORCE:

# ----------------------------------------------------------------------------
# Shared layout inputs
# ----------------------------------------------------------------------------
COMMON_TCL  := flow/common/open.tcl flow/common/checks.tcl flow/common/regions.tcl $(TOOL_HOOKS)
STITCH_TCL  := flow/common/scan_stitch.tcl
LAYOUT_VARS  = FLOW_DIR=flow STITCH_TCL="$(STITCH_TCL)" TOOL_HOOKS=$(TOOL_HOOKS) \
               LIB_FILES="$(SLOW_CELL_LIBS) $(1)" MACRO_LEFS="$(2)"

# ============================================================================
# atc_slice
# ============================================================================
SLICE     := $(BUILD)/atc_slice
SLICE_RTL := $(shell $(PYTHON) scripts/rtl_files.py atc_slice $(RTL_DIR))
SLICE_SDC := constraints/atc_slice_func.sdc constraints/atc_slice_drivers.sdc \
             constraints/atc_slice.sdc
SLICE_SET := flow/slice/settings.tcl
SLICE_ENV  = LEVEL=atc_slice LEVEL_DIR=flow/slice RESULTS=$(SLICE) SDC_FILES="$(SLICE_SDC)" \
             $(call LAYOUT_VARS,$(WAY_RAM_LIB),$(WAY_RAM_LEF))
SLICE_RUN  = $(SLICE_ENV) $(LAYOUT_CMD) $(LAYOUT_LOG)

synth-slice:     $(SLICE)/synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
pdn-slice:       $(SLICE)/3_pdn.odb
scan-slice:      $(SLICE)/3_scan.odb
gpl-slice:       $(SLICE)/4_gpl.odb
place-slice:     $(SLICE)/4_place.odb
abstract-slice:  $(SLICE)/atc_slice.lef $(SLICE)/atc_slice_ss.lib $(SLICE)/atc_slice_tt.lib \
                 $(SLICE)/atc_slice_ff.lib

# Synthesis
$(SLICE)/synth.md5: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/platform.mk
$(SLICE)/synth.v: $(SLICE)/synth.md5
	@echo "synthesis  atc_slice"
	@SYNTH_TOP=atc_slice SYNTH_NETLIST=$@ SYNTH_RTL="$(SLICE_RTL)" SYNTH_BLACKBOXES= SYNTH_KEEP= \
	SYNTH_SDC="$(SLICE_SDC)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_STAGES=$(SLICE)/stages THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(WAY_RAM_LIB)" SYNTH_MACRO_LEFS="$(WAY_RAM_LEF)" \
	$(SYNTH_CMD) > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; exit 1)

# Floorplan
$(SLICE)/2_floorplan.md5: $(SLICE)/synth.v flow/slice/floorplan.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_RUN) $(SLICE)/2_floorplan.log flow/slice/floorplan.tcl > /dev/null \
	  || (tail -5 $(SLICE)/2_floorplan.log; exit 1)

# Power grid
$(SLICE)/3_pdn.md5: $(SLICE)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/3_pdn.odb: $(SLICE)/3_pdn.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_RUN) $(SLICE)/3_pdn.log flow/slice/pdn.tcl > /dev/null \
	  || (tail -5 $(SLICE)/3_pdn.log; exit 1)

# Scan flops
$(SLICE)/3_scan.md5: $(SLICE)/3_pdn.odb flow/common/scan_swap.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/3_scan.odb: $(SLICE)/3_scan.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_RUN) $(SLICE)/3_scan.log flow/common/scan_swap.tcl > /dev/null \
	  || (tail -5 $(SLICE)/3_scan.log; exit 1)

# Global placement
$(SLICE)/4_gpl.md5: $(SLICE)/3_scan.odb flow/common/global_place.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/4_gpl.odb: $(SLICE)/4_gpl.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_RUN) $(SLICE)/4_gpl.log flow/common/global_place.tcl > /dev/null \
	  || (tail -5 $(SLICE)/4_gpl.log; exit 1)
$(SLICE)/4_gpl.v $(SLICE)/4_gpl.def: $(SLICE)/4_gpl.odb ;

# Repair and detailed placement
$(SLICE)/4_place.md5: $(SLICE)/4_gpl.odb flow/common/place.tcl $(STITCH_TCL) $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/4_place.odb: $(SLICE)/4_place.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_RUN) $(SLICE)/4_place.log flow/common/place.tcl > /dev/null \
	  || (tail -5 $(SLICE)/4_place.log; exit 1)
$(SLICE)/4_place.def $(SLICE)/4_place.v $(SLICE)/scan_chains.txt: $(SLICE)/4_place.odb ;

# From the clock tree on, both corners are loaded, so that hold is repaired
# at the fast one.
SLICE_CORNERS = $(SLICE_ENV) FAST_LIB_FILES="$(FAST_CELL_LIBS) $(WAY_RAM_LIB)"
ROUTE_THREADS ?= 8

cts-slice:    $(SLICE)/5_cts.odb
groute-slice: $(SLICE)/6_groute.odb
route-slice:  $(SLICE)/6_route.odb
final-slice:  $(SLICE)/final.odb
gds-slice:    $(SLICE)/final.gds

# Clock tree
$(SLICE)/5_cts.md5: $(SLICE)/4_place.odb flow/common/cts.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/5_cts.odb: $(SLICE)/5_cts.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/5_cts.log flow/common/cts.tcl > /dev/null \
	  || (tail -5 $(SLICE)/5_cts.log; exit 1)

# Global route with antenna check
$(SLICE)/6_groute.md5: $(SLICE)/5_cts.odb flow/common/global_route.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/6_groute.odb: $(SLICE)/6_groute.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/6_groute.log flow/common/global_route.tcl > /dev/null \
	  || (tail -5 $(SLICE)/6_groute.log; exit 1)
	@grep -E "$(ROUTE_SUMMARY)" $(SLICE)/6_groute.log || true

# Detailed route
$(SLICE)/6_route.odb: private THREADS = $(ROUTE_THREADS)
$(SLICE)/6_route.md5: $(SLICE)/6_groute.odb flow/common/detailed_route.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/6_route.odb: $(SLICE)/6_route.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/6_route.log flow/common/detailed_route.tcl > /dev/null \
	  || (tail -5 $(SLICE)/6_route.log; exit 1)

# Fill and final database
$(SLICE)/final.md5: $(SLICE)/6_route.odb flow/common/finish.tcl $(SLICE_SET) $(COMMON_TCL) $(SLICE_SDC)
$(SLICE)/final.odb: $(SLICE)/final.md5
	@echo "layout  $(notdir $@)"
	@$(SLICE_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/final.log flow/common/finish.tcl > /dev/null \
	  || (tail -5 $(SLICE)/final.log; exit 1)
$(SLICE)/final.def $(SLICE)/final.v: $(SLICE)/final.odb ;

# GDS, merged by KLayout, since the router does not stream
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(SLICE)/final.gds: $(SLICE)/final.def scripts/merge_gds.py
	@echo "gds  $(notdir $@)"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEFS) $(WAY_RAM_LEF) --gds $(CELL_GDS) --out $@ > $(SLICE)/gds.log 2>&1 \
	  || (tail -5 $(SLICE)/gds.log; exit 1)

# Abstract for the top, one corner a session, from the routed database. CI's
# early checks pass ABSTRACT_DB=4_place.odb, so that they need no routed slice.
ABSTRACT_SDC := constraints/atc_slice_func.sdc constraints/atc_slice.sdc
ABSTRACT_DB  ?= final.odb
$(SLICE)/abstract.md5: $(SLICE)/$(ABSTRACT_DB) flow/common/abstract.tcl $(ABSTRACT_SDC) $(COMMON_TCL)
$(SLICE)/atc_slice.lef $(SLICE)/atc_slice_ss.lib &: $(SLICE)/abstract.md5
	@echo "abstract  atc_slice ss"
	@$(SLICE_ENV) SDC_FILES="$(ABSTRACT_SDC)" ABSTRACT_DB=$(ABSTRACT_DB) CORNER=ss \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/abstract_ss.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(SLICE)/abstract_ss.log; exit 1)
$(SLICE)/atc_slice_tt.lib: $(SLICE)/abstract.md5
	@echo "abstract  atc_slice tt"
	@$(SLICE_ENV) SDC_FILES="$(ABSTRACT_SDC)" ABSTRACT_DB=$(ABSTRACT_DB) CORNER=tt LIB_FILES="$(TYPICAL_CELL_LIBS) $(WAY_RAM_LIB)" \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/abstract_tt.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(SLICE)/abstract_tt.log; exit 1)
$(SLICE)/atc_slice_ff.lib: $(SLICE)/abstract.md5
	@echo "abstract  atc_slice ff"
	@$(SLICE_ENV) SDC_FILES="$(ABSTRACT_SDC)" ABSTRACT_DB=$(ABSTRACT_DB) CORNER=ff LIB_FILES="$(FAST_CELL_LIBS) $(WAY_RAM_LIB)" \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(SLICE)/abstract_ff.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(SLICE)/abstract_ff.log; exit 1)

# ============================================================================
# atc_top
# ============================================================================
TOP      := $(BUILD)/atc_top
TOP_RTL  := $(shell $(PYTHON) scripts/rtl_files.py atc_top $(RTL_DIR) --stop atc_slice) $(RTL_DIR)/atc_slice.sv
TOP_SDC  := constraints/atc_top_func.sdc constraints/atc_top_drivers.sdc constraints/atc_top.sdc
TOP_SET  := flow/top/settings.tcl
TEST_TCL := flow/common/test_controls.tcl
SENSOR_FAST_LIB := views/droop_sensor/droop_sensor_ff.lib

# Spine and port units keep their hierarchy through synthesis, so that the
# floorplan finds every cell of a unit by its instance name.
TOP_UNITS := atc_client_port atc_req_xbar atc_rsp_xbar atc_miss_table atc_ordering \
             atc_slice_cmd_queue atc_ats_parser atc_ats_builder atc_ahb_slave \
             atc_reg_bridge atc_core_regs atc_sensor_if atc_reset_ctrl atc_feed_regs
TOP_VIEWS := $(SLICE)/atc_slice.lef $(SLICE)/atc_slice_ss.lib $(SENSOR_LEF) $(SENSOR_LIB)
TOP_LIBS := $(MISS_RAM_LIB) $(SENSOR_LIB) $(SLICE)/atc_slice_ss.lib
TOP_LEFS := $(MISS_RAM_LEF) $(SENSOR_LEF) $(SLICE)/atc_slice.lef
TOP_ENV   = LEVEL=atc_top LEVEL_DIR=flow/top RESULTS=$(TOP) SDC_FILES="$(TOP_SDC)" \
            $(call LAYOUT_VARS,$(TOP_LIBS),$(TOP_LEFS))
TOP_RUN   = $(TOP_ENV) $(LAYOUT_CMD) $(LAYOUT_LOG)

synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
scan-top:      $(TOP)/3_scan.odb
gpl-top:       $(TOP)/4_gpl.odb
place-top:     $(TOP)/4_place.odb
groute-top:    $(TOP)/6_groute.odb
cts-top:       $(TOP)/5_cts.odb
route-top:     $(TOP)/6_route.odb
eco-top:       $(TOP)/6_eco2.odb
final-top:     $(TOP)/final.odb
gds-top:       $(TOP)/final.gds

# Synthesis, with each slice a hardened block
$(TOP)/synth.md5: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/platform.mk $(SENSOR_LIB)
$(TOP)/synth.md5: STAMP_SETTINGS = units="$(TOP_UNITS)"
$(TOP)/synth.v: $(TOP)/synth.md5
	@echo "synthesis  atc_top"
	@SYNTH_TOP=atc_top SYNTH_NETLIST=$@ SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=atc_slice \
	SYNTH_KEEP="$(TOP_UNITS)" \
	SYNTH_SDC="$(TOP_SDC)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_STAGES=$(TOP)/stages THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MISS_RAM_LIB) $(SENSOR_LIB)" \
	SYNTH_MACRO_LEFS="$(MISS_RAM_LEF) $(SENSOR_LEF)" \
	$(SYNTH_CMD) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

# Floorplan
$(TOP)/2_floorplan.md5: $(TOP)/synth.v flow/top/floorplan.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_RUN) $(TOP)/2_floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || (tail -5 $(TOP)/2_floorplan.log; exit 1)

# Power grid
$(TOP)/3_pdn.md5: $(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_RUN) $(TOP)/3_pdn.log flow/top/pdn.tcl > /dev/null \
	  || (tail -5 $(TOP)/3_pdn.log; exit 1)

# Scan flops
$(TOP)/3_scan.md5: $(TOP)/3_pdn.odb flow/common/scan_swap.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS)
$(TOP)/3_scan.odb: $(TOP)/3_scan.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_RUN) $(TOP)/3_scan.log flow/common/scan_swap.tcl > /dev/null \
	  || (tail -5 $(TOP)/3_scan.log; exit 1)

# Global placement
$(TOP)/4_gpl.md5: $(TOP)/3_scan.odb flow/common/global_place.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS)
$(TOP)/4_gpl.odb: $(TOP)/4_gpl.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_RUN) $(TOP)/4_gpl.log flow/common/global_place.tcl > /dev/null \
	  || (tail -5 $(TOP)/4_gpl.log; exit 1)
$(TOP)/4_gpl.v $(TOP)/4_gpl.def: $(TOP)/4_gpl.odb ;

# Repair and detailed placement
$(TOP)/4_place.md5: $(TOP)/4_gpl.odb flow/common/place.tcl $(STITCH_TCL) $(TEST_TCL) $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS)
$(TOP)/4_place.odb: $(TOP)/4_place.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_RUN) $(TOP)/4_place.log flow/common/place.tcl > /dev/null \
	  || (tail -5 $(TOP)/4_place.log; exit 1)
$(TOP)/4_place.def $(TOP)/4_place.v $(TOP)/scan_chains.txt: $(TOP)/4_place.odb ;

# From the clock tree on, both corners are loaded, as in the slice
TOP_FAST_LIBS = $(FAST_CELL_LIBS) $(MISS_RAM_LIB) $(SENSOR_FAST_LIB) $(SLICE)/atc_slice_ff.lib
TOP_CORNERS   = $(TOP_ENV) FAST_LIB_FILES="$(TOP_FAST_LIBS)"
TOP_VIEWS_ALL = $(TOP_VIEWS) $(SENSOR_FAST_LIB) $(SLICE)/atc_slice_ff.lib

# Clock tree
$(TOP)/5_cts.md5: $(TOP)/4_place.odb flow/common/cts.tcl $(TEST_TCL) $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/5_cts.odb: $(TOP)/5_cts.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/5_cts.log flow/common/cts.tcl > /dev/null \
	  || (tail -5 $(TOP)/5_cts.log; exit 1)

# Global route with repair and antenna check
$(TOP)/6_groute.md5: $(TOP)/5_cts.odb flow/common/global_route.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/6_groute.odb: $(TOP)/6_groute.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/6_groute.log flow/common/global_route.tcl > /dev/null \
	  || (tail -5 $(TOP)/6_groute.log; exit 1)
	@grep -E "$(ROUTE_SUMMARY)" $(TOP)/6_groute.log || true

# Detailed route
$(TOP)/6_route.odb: private THREADS = $(ROUTE_THREADS)
$(TOP)/6_route.md5: $(TOP)/6_groute.odb flow/common/detailed_route.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/6_route.odb: $(TOP)/6_route.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/6_route.log flow/common/detailed_route.tcl > /dev/null \
	  || (tail -5 $(TOP)/6_route.log; exit 1)

# Slew repair on the routed layout, with the test controls switching
$(TOP)/6_eco.odb: private THREADS = $(ROUTE_THREADS)
$(TOP)/6_eco.md5: $(TOP)/6_route.odb flow/common/eco.tcl $(TEST_TCL) $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/6_eco.odb: $(TOP)/6_eco.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/6_eco.log flow/common/eco.tcl > /dev/null \
	  || (tail -5 $(TOP)/6_eco.log; exit 1)

# A second round of the same ECO on the first one's routed and extracted
# layout
$(TOP)/6_eco2.odb: private THREADS = $(ROUTE_THREADS)
$(TOP)/6_eco2.md5: $(TOP)/6_eco.odb flow/common/eco.tcl $(TEST_TCL) $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/6_eco2.odb: $(TOP)/6_eco2.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) ECO_INPUT=6_eco.odb ECO_NAME=6_eco2 $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/6_eco2.log \
	  flow/common/eco.tcl > /dev/null || (tail -5 $(TOP)/6_eco2.log; exit 1)

# Fill and final database
$(TOP)/final.md5: $(TOP)/6_eco2.odb flow/common/finish.tcl $(TOP_SET) $(COMMON_TCL) $(TOP_SDC) $(TOP_VIEWS_ALL)
$(TOP)/final.odb: $(TOP)/final.md5
	@echo "layout  $(notdir $@)"
	@$(TOP_CORNERS) ROUTED_DB=6_eco2.odb $(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/final.log flow/common/finish.tcl > /dev/null \
	  || (tail -5 $(TOP)/final.log; exit 1)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# GDS with the slices' own layout. The SRAMs and the sensor, a black box,
# keep their LEF views.
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds scripts/merge_gds.py
	@echo "gds  $(notdir $@)"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech-lef $(TECH_LEF) \
	  --lef $(CELL_LEFS) $(TOP_LEFS) --gds $(CELL_GDS) $(SLICE)/final.gds \
	  --lef-only "fakeram*" "droop_sensor" --out $@ > $(TOP)/gds.log 2>&1 \
	  || (tail -5 $(TOP)/gds.log; exit 1)

# Abstract and timing views of the top for the chip, one corner a session,
# from constraints without the port drivers
TOP_ABSTRACT_SDC := constraints/atc_top_func.sdc constraints/atc_top.sdc
TOP_TT_LIBS := $(TYPICAL_CELL_LIBS) $(MISS_RAM_LIB) views/droop_sensor/droop_sensor_tt.lib $(SLICE)/atc_slice_tt.lib
abstract-top: $(TOP)/atc_top.lef $(TOP)/atc_top_ss.lib $(TOP)/atc_top_tt.lib $(TOP)/atc_top_ff.lib

$(TOP)/abstract.md5: $(TOP)/final.odb flow/common/abstract.tcl $(TOP_ABSTRACT_SDC) $(COMMON_TCL) $(TOP_VIEWS_ALL) \
                    $(SLICE)/atc_slice_tt.lib
$(TOP)/atc_top.lef $(TOP)/atc_top_ss.lib &: $(TOP)/abstract.md5
	@echo "abstract  atc_top ss"
	@$(TOP_ENV) SDC_FILES="$(TOP_ABSTRACT_SDC)" ABSTRACT_DB=final.odb CORNER=ss \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/abstract_ss.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(TOP)/abstract_ss.log; exit 1)
$(TOP)/atc_top_tt.lib: $(TOP)/abstract.md5
	@echo "abstract  atc_top tt"
	@$(TOP_ENV) SDC_FILES="$(TOP_ABSTRACT_SDC)" ABSTRACT_DB=final.odb CORNER=tt LIB_FILES="$(TOP_TT_LIBS)" \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/abstract_tt.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(TOP)/abstract_tt.log; exit 1)
$(TOP)/atc_top_ff.lib: $(TOP)/abstract.md5
	@echo "abstract  atc_top ff"
	@$(TOP_ENV) SDC_FILES="$(TOP_ABSTRACT_SDC)" ABSTRACT_DB=final.odb CORNER=ff LIB_FILES="$(TOP_FAST_LIBS)" \
	$(LAYOUT_CMD) $(LAYOUT_LOG) $(TOP)/abstract_ff.log flow/common/abstract.tcl > /dev/null \
	  || (tail -5 $(TOP)/abstract_ff.log; exit 1)

# ============================================================================
# Hand-off
# ============================================================================
# GDS, abstracts, timing views, netlists, parasitics and constraints of both
# levels, the budgets and the sensor views, in one folder for chip integration
HANDOFF        := $(BUILD)/handoff
HANDOFF_LOGS   := $(BUILD)/handoff_logs
HANDOFF_MODES  := func capture shift
HANDOFF_LEVELS := atc_slice atc_top
SENSOR_MODELS  := views/models/droop_sensor_stim_pkg.sv views/models/droop_sensor.sv

handoff: gds-slice gds-top abstract-slice abstract-top \
         $(foreach corner,ss tt ff,$(SLICE)/abstract_$(corner).spef $(TOP)/abstract_$(corner).spef)
	@test "$(ABSTRACT_DB)" = final.odb || (echo "slice views are not from the routed database"; exit 1)
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) droop_sensor budgets) $(HANDOFF_LOGS)

	@echo "hand-off  GDS"
	@cp $(TOP)/final.gds $(HANDOFF)/atc_top/atc_top.gds
	@cp $(SLICE)/final.gds $(HANDOFF)/atc_slice/atc_slice.gds

	@echo "hand-off  LEF"
	@$(PYTHON) scripts/handoff_lef.py --lef $(TOP)/atc_top.lef --def $(TOP)/final.def \
	  --out $(HANDOFF)/atc_top/atc_top.lef | tee $(HANDOFF_LOGS)/lef.log
	@cp $(SLICE)/atc_slice.lef $(HANDOFF)/atc_slice/

	@echo "hand-off  Liberty, netlists, SPEF"
	@for pair in atc_slice:$(SLICE) atc_top:$(TOP); do \
	  level=$${pair%%:*}; dir=$${pair#*:}; \
	  cp $$dir/final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in ss tt ff; do \
	    cp $$dir/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	    cp $$dir/abstract_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done

	@echo "hand-off  constraints and budgets"
	@for level in $(HANDOFF_LEVELS); do \
	  for mode in $(HANDOFF_MODES); do \
	    cat constraints/$${level}_$$mode.sdc constraints/$${level}_drivers.sdc constraints/$$level.sdc \
	      > $(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	  done; \
	  cp $(HANDOFF)/$$level/$${level}_func.sdc $(HANDOFF)/budgets/$$level.sdc; \
	done

	@echo "hand-off  sensor"
	@cp $(SENSOR_LEF) $(SENSOR_LIB) $(SENSOR_FAST_LIB) views/droop_sensor/droop_sensor_tt.lib \
	  $(SENSOR_MODELS) $(HANDOFF)/droop_sensor/

	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF)
	@echo "hand-off views in $(HANDOFF)"

# Per-corner SPEF: each corner's view session extracts the routed database
# afresh. The kit has one set of extraction rules, so the corners' parasitics
# are equal.
$(SLICE)/abstract_ss.spef: $(SLICE)/atc_slice.lef ;
$(SLICE)/abstract_tt.spef: $(SLICE)/atc_slice_tt.lib ;
$(SLICE)/abstract_ff.spef: $(SLICE)/atc_slice_ff.lib ;
$(TOP)/abstract_ss.spef: $(TOP)/atc_top.lef ;
$(TOP)/abstract_tt.spef: $(TOP)/atc_top_tt.lib ;
$(TOP)/abstract_ff.spef: $(TOP)/atc_top_ff.lib ;

# The top's abstract and SS timing view loaded in a fresh session as a parent
# design loads them, with a one-instance parent netlist
handoff-load: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_LOGS)
	@BLOCK_NAME=atc_top BLOCK_LEF=$(HANDOFF)/atc_top/atc_top.lef BLOCK_LIB=$(HANDOFF)/atc_top/atc_top_ss.lib \
	CELL_LIBS="$(SLOW_CELL_LIBS)" PARENT_NETLIST=$(HANDOFF_LOGS)/load_parent.v \
	LOAD_INPUT="cl_req_data[0]" LOAD_OUTPUT="cl_rsp_data[0]" \
	$(LAYOUT_CMD) scripts/handoff_load.tcl > $(HANDOFF_LOGS)/load.log 2>&1; status=$$?; \
	grep "^load:" $(HANDOFF_LOGS)/load.log; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_LOGS)/load.log; exit 1; fi

$(HANDOFF)/MANIFEST:
	@echo "no hand-off views: run make handoff first"; exit 1

# ============================================================================
# Pictures
# ============================================================================
# The router draws nothing, so OpenROAD renders the placed DEF.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 1

pictures: $(SLICE)/4_place.png $(TOP)/4_place.png

picture-slice: $(SLICE)/final.png
picture-top:   $(TOP)/final.png

$(SLICE)/final.png: $(SLICE)/final.def flow/common/picture.tcl
	@echo "picture  $@"
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(WAY_RAM_LEF)" \
	DEF=$< PICTURE=$@ $(PICTURE_CMD) flow/common/picture.tcl > $(SLICE)/picture_final.log 2>&1

$(TOP)/final.png: $(TOP)/final.def flow/common/picture.tcl
	@echo "picture  $@"
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(TOP_LEFS)" RESOLUTION=0.35 \
	DEF=$< PICTURE=$@ $(PICTURE_CMD) flow/common/picture.tcl > $(TOP)/picture_final.log 2>&1

%/4_place.png: %/4_place.odb flow/common/picture.tcl
	@echo "picture  $@"
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(WAY_RAM_LEF) $(MISS_RAM_LEF) $(SENSOR_LEF) $(wildcard $(SLICE)/atc_slice.lef)" \
	DEF=$*/4_place.def PICTURE=$@ $(PICTURE_CMD) flow/common/picture.tcl > $*/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================
# Equivalence of the last netlist of the CI flow, scan flops swapped and not
# yet stitched, with scan_en held low and the tied scan outputs left out.
equiv-slice: $(SLICE)/4_gpl.v
	@echo "equivalence  atc_slice"
	@EQUIV_TOP=atc_slice EQUIV_DIR=$(SLICE)/equiv EQUIV_RTL="$(SLICE_RTL)" \
	EQUIV_NETLIST=$(SLICE)/4_gpl.v EQUIV_STAGES=$(SLICE)/stages \
	EQUIV_LIBS="$(SLOW_CELL_LIBS) $(WAY_RAM_LIB)" EQUIV_CLOCKS=core_clk \
	EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out EQUIV_IGNORED="$(PHYSICAL_CELLS)" \
	THREADS=$(THREADS) $(EQUIV_CMD)

# Equivalence of the top's synthesized netlist, with the slices compared at
# their pins as cells of their timing view
equiv-top: $(TOP)/synth.v $(SLICE)/atc_slice_ss.lib
	@echo "equivalence  atc_top"
	@EQUIV_TOP=atc_top EQUIV_DIR=$(TOP)/equiv EQUIV_RTL="$(filter-out $(RTL_DIR)/atc_slice.sv,$(TOP_RTL))" \
	EQUIV_NETLIST=$(TOP)/synth.v EQUIV_STAGES=$(TOP)/stages \
	EQUIV_LIBS="$(SLOW_CELL_LIBS) $(TOP_LIBS)" EQUIV_CLOCKS="core_clk fabric_clk" \
	EQUIV_CONSTANTS=scan_en=0 THREADS=$(THREADS) $(EQUIV_CMD)

# Four-state reset check, and the same check seen to fail on broken RTL
xcheck:
	@SIM="$(SIM)" XCHECK_DIR=$(BUILD)/xcheck tests/xcheck/run.sh

xcheck-bad:
	@SIM="$(SIM)" XCHECK_DIR=$(BUILD)/xcheck tests/xcheck/run.sh --bad

# Floorplan and scan targets of a placed level
LEVEL ?= atc_slice

# Miss table park bench, and the same bench seen to fail with no park room
park:
	@SIM="$(SIM)" PARK_DIR=$(BUILD)/park tests/park/run.sh

park-bad:
	@SIM="$(SIM)" PARK_DIR=$(BUILD)/park tests/park/run.sh --bad

# Unit benches of the mutants that survive the bench, each also run on a
# copy of the RTL with its mutant put back
mutants-unit:
	@SIM="$(SIM)" MUTANTS_DIR=$(BUILD)/mutants tests/mutants/run.sh

# Send order of the Translation Requests: the top-level bench and the miss
# table's directed cases, and both seen to fail on the order of release 1.1,
# the patch in eco/eco1_send_order reversed on a copy of the RTL
SEND_ORDER = SIM="$(SIM)" SEND_ORDER_DIR=$(BUILD)/send_order tests/send_order/run.sh

send-order-bench:
	@$(SEND_ORDER)

send-order-bench-release:
	@$(SEND_ORDER) --release

send-order-unit:
	@$(SEND_ORDER) --unit

send-order-unit-release:
	@$(SEND_ORDER) --unit-release

send-order-unit-bad:
	@$(SEND_ORDER) --unit-bad

# Reset assertion seen by kept registers one edge apart, and the same
# benches seen to fail on the RTL of release 1.2
reset-race:
	@SIM="$(SIM)" RESET_RACE_DIR=$(BUILD)/reset_race tests/reset_race/run.sh

reset-race-release:
	@SIM="$(SIM)" RESET_RACE_DIR=$(BUILD)/reset_race tests/reset_race/run.sh --release

check-floorplan: $(BUILD)/$(LEVEL)/4_place.odb
	@$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --layout-cmd "$(LAYOUT_CMD)" \
	  --def $(BUILD)/$(LEVEL)/4_place.def --floorplan-db $(BUILD)/$(LEVEL)/2_floorplan.odb \
	  --slice-lef $(SLICE)/atc_slice.lef

# Shift through every chain of the placed netlist, with the kit's cell models
scan-shift-slice: $(SLICE)/4_place.v $(SLICE)/scan_chains.txt
	@SIM="$(SIM)" $(PYTHON) scripts/scan_shift.py --top atc_slice --netlist $(SLICE)/4_place.v \
	  --chains $(SLICE)/scan_chains.txt --out $(SLICE)/scan

scan-shift-top: $(TOP)/4_place.v $(TOP)/scan_chains.txt $(SLICE)/4_place.v $(SLICE)/scan_chains.txt
	@SIM="$(SIM)" $(PYTHON) scripts/scan_shift.py --top atc_top --netlist $(TOP)/4_place.v \
	  --chains $(TOP)/scan_chains.txt --block-netlist $(SLICE)/4_place.v \
	  --block-chains $(SLICE)/scan_chains.txt --clocks core_clk fabric_clk --out $(TOP)/scan

# Stuck-at fault simulation of random scan patterns: coverage is reported,
# not judged. The cases check the simulation on a small netlist and on
# inputs that it must refuse.
scan-faults-slice: $(SLICE)/4_place.v $(SLICE)/scan_chains.txt
	@$(PYTHON) scripts/scan_faults.py --top atc_slice --netlist $(SLICE)/4_place.v \
	  --chains $(SLICE)/scan_chains.txt --capture-sdc constraints/atc_slice_capture.sdc \
	  --shift-sdc constraints/atc_slice_shift.sdc --lef $(WAY_RAM_LEF) --threads $(THREADS) \
	  --out $(SLICE)/scan_faults

scan-faults-top: $(TOP)/4_place.v $(TOP)/scan_chains.txt $(SLICE)/4_place.v $(SLICE)/scan_chains.txt
	@$(PYTHON) scripts/scan_faults.py --top atc_top --netlist $(TOP)/4_place.v \
	  --netlist $(SLICE)/4_place.v --chains $(TOP)/scan_chains.txt \
	  --block-chains atc_slice=$(SLICE)/scan_chains.txt \
	  --capture-sdc constraints/atc_top_capture.sdc --shift-sdc constraints/atc_top_shift.sdc \
	  --lef $(WAY_RAM_LEF) --lef $(MISS_RAM_LEF) --lef $(SENSOR_LEF) --threads $(THREADS) \
	  --out $(TOP)/scan_faults

scan-faults-cases:
	@SIM="$(SIM)" $(PYTHON) scripts/scan_faults.py --self-test --out $(BUILD)/scan_faults_cases

scan-faults-bad:
	@$(PYTHON) scripts/scan_faults.py --bad --out $(BUILD)/scan_faults_bad

# Feed points of the top's supplies under the bump pads, for sign-off's IR
# drop check. The file is generated and committed.
bumps-top: $(TOP)/final.def scripts/bump_sources.py
	@$(PYTHON) scripts/bump_sources.py --def $< --out signoff/atc_top.bumps.toml

check-bumps-cases:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/bump_sources.py --def tests/cases/bumps/bare_pad.def --out $(BUILD)/bare_pad.toml \
	  > $(BUILD)/bare_pad.log 2>&1; status=$$?; cat $(BUILD)/bare_pad.log; \
	if [ $$status -ne 0 ] && grep -q "no strap under the pad" $(BUILD)/bare_pad.log; then \
	  echo "bump map check fails on a bare pad, as expected"; \
	else \
	  echo "bump map check passed a bare pad"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Flat and sensor timing
# ----------------------------------------------------------------------------
# One corner a session: setup at SS, hold at FF. The slice comes from its
# sign-off copies. TIMING_TOP="--top-db $(TOP)/5_cts.odb" times a placed top
# on estimated wires.
TIMING       ?= $(BUILD)/timing
SLICE_SIGNED := $(BUILD)/signoff/atc_slice
TIMING_TOP   ?= --top-netlist $(TOP)/final.v --top-spef $(TOP)/final.spef
SENSOR_VIEW   = views/droop_sensor/droop_sensor_$(1).lib

flat_args = --corner $(1) --libs "$(2) $(MISS_RAM_LIB) $(WAY_RAM_LIB) $(call SENSOR_VIEW,$(1))" \
  --sdc "$(TOP_SDC)" $(TIMING_TOP) --slice-netlist $(SLICE_SIGNED)/layout/final.v \
  --slice-spef $(SLICE_SIGNED)/parasitics/$(3).spef --estimate-libs $(SLICE)/atc_slice_$(1).lib \
  --physical-cells "$(PHYSICAL_CELLS)" --layout-cmd "$(LAYOUT_CMD)"
sensor_args = --corner $(1) --libs "$(2) $(MISS_RAM_LIB) $(SLICE)/atc_slice_$(1).lib" \
  --sensor-lib $(call SENSOR_VIEW,$(1)) --sdc "$(TOP_SDC)" $(TIMING_TOP) \
  --physical-cells "$(PHYSICAL_CELLS)" --layout-cmd "$(LAYOUT_CMD)"


flat-timing:
	@status=0; \
	$(PYTHON) scripts/flat_timing.py $(call flat_args,ss,$(SLOW_CELL_LIBS),SS) --out $(TIMING)/flat_ss || status=1; \
	$(PYTHON) scripts/flat_timing.py $(call flat_args,ff,$(FAST_CELL_LIBS),FF) --out $(TIMING)/flat_ff || status=1; \
	exit $$status

sensor-timing:
	@status=0; \
	$(PYTHON) scripts/sensor_timing.py $(call sensor_args,ss,$(SLOW_CELL_LIBS)) --out $(TIMING)/sensor_ss || status=1; \
	$(PYTHON) scripts/sensor_timing.py $(call sensor_args,ff,$(FAST_CELL_LIBS)) --out $(TIMING)/sensor_ff || status=1; \
	exit $$status

check-timing-cases:
	@TIMING_CASES_OUT=$(TIMING)/cases \
	FLAT_SS_ARGS='$(call flat_args,ss,$(SLOW_CELL_LIBS),SS)' \
	SENSOR_SS_ARGS='$(call sensor_args,ss,$(SLOW_CELL_LIBS))' \
	SENSOR_FF_ARGS='$(call sensor_args,ff,$(FAST_CELL_LIBS))' \
	tests/timing/run_bad_inputs.sh

check-floorplan-cases:
	@tests/floorplan/run_bad_inputs.sh

# Sensor views, then each deliberately broken view in place of its own
check-views:
	@$(PYTHON) tests/views/check_sensor_views.py
	@$(PYTHON) tests/views/check_sensor_views.py --expect-fail tests/cases/droop_sensor_bad.lef
	@$(PYTHON) tests/views/check_sensor_views.py --expect-fail tests/cases/droop_sensor_bad_ss.lib

# Constraints and taps of each level before routing. The top reads the slice
# views that its sign-off configuration names.
SIGNOFF := signoff

early-slice: $(SLICE)/4_place.odb
	$(SIGNOFF) run signoff/atc_slice.toml --early $(SLICE)/4_place.def \
	  --out $(BUILD)/signoff/atc_slice.early -j $(THREADS)

early-top: $(TOP)/synth.v abstract-slice
	$(SIGNOFF) run signoff/atc_top.toml --early $(TOP)/synth.v \
	  --out $(BUILD)/signoff/atc_top.early -j $(THREADS)

# ============================================================================
# Models, bench and CI
# ============================================================================
model:
	model/murphi/run.sh $(BUILD)/model

# The park model's broken variants, each expected to fail its property
model-bad:
	model/murphi/run.sh --bad $(BUILD)/model

# Cycle models of the lookup rate on random slices
rate-model:
	@$(PYTHON) model/rate/rate_model.py

# Cell count and area by kind and stage, and the hold repairs, of this
# build's top against another build's (OLD, its atc_top folder)
cell-kinds:
	@test -n "$(OLD)" || (echo "cell-kinds: set OLD to another build's atc_top folder"; exit 1)
	@PLATFORM_DIR="$(PLATFORM_DIR)" $(PYTHON) scripts/cell_kinds.py $(OLD) $(TOP)

bench:
	@SIM="$(SIM)" $(PYTHON) scripts/run_bench.py --out $(BUILD)/bench --jobs $(THREADS)

# The R1 lookup loss with every port spread over the four slices, at twelve
# seeds. The bench's own run binds each port to one slice.
r1-seeds:
	@SIM="$(SIM)" $(PYTHON) scripts/r1_seeds.py --out $(BUILD)/r1_seeds --jobs $(THREADS)

# The lookup rate on random slices at twelve seeds, against 3.9 at seed 1,
# at every seed and on the mean
rate-seeds:
	@SIM="$(SIM)" $(PYTHON) scripts/rate_seeds.py --out $(BUILD)/rate_seeds --jobs $(THREADS)

# The same rate counted at the client ports in twenty successive windows of
# 2,000 cycles at each of 32 seeds
rate-windows:
	@SIM="$(SIM)" $(PYTHON) scripts/rate_windows.py --out $(BUILD)/rate_windows --jobs $(THREADS)

# CI takes the slice through global placement and runs every check on its
# own, so that one failure does not hide the next.
CI_CHECKS := gpl-slice equiv-slice check-floorplan-cases check-bumps-cases check-views xcheck xcheck-bad park park-bad mutants-unit \
             scan-shift-slice early-slice early-top

ci:
	@failed=""; \
	for target in $(CI_CHECKS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target ABSTRACT_DB=4_place.odb || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory check-floorplan LEVEL=atc_slice || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Each runs on its own, so one failure does not
# hide the next.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= atc_slice atc_top
OWN_CHECKS   := scan-shift-slice scan-shift-top xcheck flat-timing sensor-timing \
                send-order-bench send-order-bench-release send-order-unit send-order-unit-release \
                reset-race reset-race-release rate-seeds r1-seeds handoff-load

signoff: handoff
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for level in atc_slice atc_top; do \
	  $(MAKE) --no-print-directory check-floorplan LEVEL=$$level || failed="$$failed check-floorplan-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

clean:
	rm -rf $(SLICE) $(TOP)

$(SLICE) $(TOP):
	mkdir -p $@

$(SLICE)/synth.md5: | $(SLICE)
$(TOP)/synth.md5: | $(TOP)
