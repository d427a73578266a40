# BACK END
# Clock tree, routing and finishing, in the stage pattern of the root Makefile.
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BACKEND_SETTINGS := $(SETTINGS) $(SCRIPTS)/backend.tcl

.PHONY: cts grt route eco finish

# The top's lane branch has a script of its own, so that it changes nothing
# for the lane.
CTS_SCRIPTS := $(SCRIPTS)/cts.tcl $(if $(filter pcs_top,$(LEVEL)),$(SCRIPTS)/cts_lanes.tcl)

cts: place
	$(call stage,5_cts,$(BUILD_DIR)/4_place.hash $(BACKEND_SETTINGS) $(CTS_SCRIPTS) $(SDC),$(BUILD_DIR)/5_cts.odb,$(call run,5_cts,cts))

# Global route and repair, detailed route and fill, then the hold ECO on the
# routed database, each saved as a stage of its own.
# The top's global route holds its hold repair off in the session of the setup
# repair (grt_top.tcl) and repairs hold in a session of its own after it
# (grt_hold.tcl); the lane's stage and hash stay as they are.
GRT_SCRIPTS := $(SCRIPTS)/grt.tcl $(if $(filter pcs_top,$(LEVEL)),$(SCRIPTS)/grt_top.tcl $(SCRIPTS)/grt_hold.tcl)
GRT_RUNS = $(if $(filter pcs_top,$(LEVEL)),$(call run,6_1_grt,grt_top) && $(call run,6_1_grt_hold,grt_hold),$(call run,6_1_grt,grt))

grt: cts
	$(call stage,6_1_grt,$(BUILD_DIR)/5_cts.hash $(BACKEND_SETTINGS) $(GRT_SCRIPTS) $(SDC),$(BUILD_DIR)/6_1_grt.odb,$(GRT_RUNS))

route: grt
	$(call stage,6_2_route,$(BUILD_DIR)/6_1_grt.hash $(BACKEND_SETTINGS) $(SCRIPTS)/route.tcl $(SDC),$(BUILD_DIR)/6_2_route.odb,$(call run,6_2_route,route))

# The top's hold ECO is eco.tcl under eco_top.tcl, which adds the top's clock
# changes, its slew list and how the hold repair takes its parasitics, and ends
# with the check of clock_loads.tcl; the lane's ECO and its hashes stay as
# they are.
ECO_SCRIPTS := $(SCRIPTS)/eco.tcl $(if $(filter pcs_top,$(LEVEL)),$(SCRIPTS)/eco_top.tcl $(SCRIPTS)/clock_loads.tcl)
ECO_SCRIPT := $(if $(filter pcs_top,$(LEVEL)),eco_top,eco)

eco: route
	$(call stage,6_route,$(BUILD_DIR)/6_2_route.hash $(BACKEND_SETTINGS) $(ECO_SCRIPTS) $(SDC),$(BUILD_DIR)/6_route.odb,$(call run,6_route,$(ECO_SCRIPT)))

# GDS
# KLayout reads the DEF with LEF paths relative to the DEF's folder, so the
# technology file is written there. Register files have no layout and stay
# empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(LEVEL),pcs_top)
STREAM_LEFS += $(LANE_DIR)/pcs_lane.lef
STREAM_GDS += $(LANE_DIR)/6_final.gds
endif

STREAM = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR) && \
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD_DIR)/6_final.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/7_finish_gds.log 2>&1

finish: eco
	$(call stage,7_finish,$(BUILD_DIR)/6_route.hash $(BACKEND_SETTINGS) $(SCRIPTS)/finish.tcl $(SDC),$(BUILD_DIR)/6_final.gds,$(call run,7_finish,finish) && $(STREAM))
