LEVEL ?= pcs_lane
FLOW_HOME ?= /opt/orfs/flow

BUILD_ROOT ?= build
SDC_DIR ?= flow/constraints

export LEVEL FLOW_HOME
export BUILD_DIR := $(BUILD_ROOT)/$(LEVEL)
export NETLIST := $(BUILD_DIR)/1_synth.v
export SDC := $(SDC_DIR)/$(LEVEL).sdc

OPENROAD := openroad -exit -no_init -threads 8
SCRIPTS := flow/scripts
SETTINGS := $(SCRIPTS)/common.tcl flow/$(LEVEL).cfg.tcl
LANE_DIR := $(BUILD_ROOT)/pcs_lane

.PHONY: all floorplan pdn place abstract check-floorplan ci-flow lane top clean-level

all: top

-include flow/synth.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/handoff.mk

# STAGES
# A stage runs again only when the hash of its inputs changes. Hashes are of file
# contents, and a stage's hash covers the one before it, so a fresh checkout with
# build/ restored reruns nothing.
define stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( (openroad -version; cat $(2)) | sha256sum | cut -c1-16 ); \
	if [ -f $(BUILD_DIR)/$(1).hash ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/$(1).hash)" ] && [ -f $(3) ]; then \
	  echo "$(LEVEL) $(1): up to date"; \
	else \
	  echo "$(LEVEL) $(1): running, log in $(BUILD_DIR)/$(1).log"; \
	  rm -f $(BUILD_DIR)/$(1).hash; \
	  $(4) || { grep -hE '^(ERROR|Error|\[ERROR|SDC:|Warning: There are)' $(BUILD_DIR)/$(1)*.log; exit 1; }; \
	  echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

run = $(OPENROAD) $(SCRIPTS)/$(2).tcl > $(BUILD_DIR)/$(1).log 2>&1

# One corner and one mode a session, so that each view keeps its own
# clock-to-output. Functional views come from the flow SDC, shift views from
# the level's shift SDC.
VIEW_DIR ?= $(BUILD_DIR)
SHIFT_SDC := $(SDC_DIR)/$(LEVEL)_shift.sdc
ABSTRACT_RUNS = mkdir -p $(VIEW_DIR) && for corner in SS TT FF; do \
	  CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_MODE=func CLOCK_FILE=$(VIEW_DIR)/$(LEVEL)_clock_$$corner.txt $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(VIEW_DIR)/5_abstract_$$corner.log 2>&1 || exit 1; \
	  CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_MODE=shift SDC=$(SHIFT_SDC) $(OPENROAD) $(SCRIPTS)/abstract.tcl > $(VIEW_DIR)/5_abstract_shift_$$corner.log 2>&1 || exit 1; \
	done

ifeq ($(LEVEL),pcs_top)
FLOORPLAN_DEPENDS := lane-abstract
LANE_VIEWS := $(LANE_DIR)/5_abstract.hash
endif

floorplan: $(NETLIST) $(FLOORPLAN_DEPENDS)
	$(call stage,2_floorplan,$(SETTINGS) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan.tcl $(NETLIST) $(SDC) $(LANE_VIEWS),$(BUILD_DIR)/2_floorplan.odb,$(call run,2_floorplan,floorplan))

# The top's straps are cut back from the lanes' edge pins by a script of its
# own, so that it changes nothing for the lane.
PDN_SCRIPTS := $(SCRIPTS)/pdn.tcl $(if $(filter pcs_top,$(LEVEL)),$(SCRIPTS)/pdn_lanes.tcl)
PDN_RUNS := $(call run,3_pdn,pdn)$(if $(filter pcs_top,$(LEVEL)), && $(call run,3_pdn_lanes,pdn_lanes))

pdn: floorplan
	$(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.hash $(SETTINGS) $(PDN_SCRIPTS),$(BUILD_DIR)/3_pdn.odb,$(PDN_RUNS))

place: pdn
	$(call stage,4_place,$(BUILD_DIR)/3_pdn.hash $(SETTINGS) $(SCRIPTS)/place.tcl $(SCRIPTS)/scan.tcl $(SDC),$(BUILD_DIR)/4_place.odb,$(call run,4_place,place))

# Lane views for the top, from the routed lane: abstract LEF and one timing
# model per corner and mode.
abstract: finish
	$(call stage,5_abstract,$(BUILD_DIR)/7_finish.hash $(SETTINGS) $(SCRIPTS)/abstract.tcl $(SDC) $(SHIFT_SDC),$(VIEW_DIR)/pcs_lane.lef,$(ABSTRACT_RUNS))

lane-abstract:
	$(MAKE) --no-print-directory abstract LEVEL=pcs_lane

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

lane:
	$(MAKE) --no-print-directory check-floorplan LEVEL=pcs_lane

top: lane
	$(MAKE) --no-print-directory check-floorplan LEVEL=pcs_top

# CI
# The lane through placement, with the stage checks (SDC matches, unconstrained
# endpoints, macro legality, supply connections) and the floorplan check.
ci-flow:
	$(MAKE) --no-print-directory check-floorplan LEVEL=pcs_lane

clean-level:
	rm -f $(BUILD_DIR)/[2-9]_*.hash

# CHECKS
# The test command of the README and CI.
.PHONY: test model scan-shift xcheck
test:
	bash scripts/run_tests.sh

# Murphi model of the bonded merge, outside CI (about four minutes).
model:
	$(MAKE) -C model model

scan-shift:
	python3 scripts/scan_shift.py --level $(LEVEL)

xcheck:
	sh scripts/xcheck.sh
