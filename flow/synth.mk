# SYNTHESIS
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
YOSYS         ?= yosys
SYNTH_THREADS ?= 4

# ABC maps for the core period less the uncertainty, setup and clock-to-output
# of the flops around it.
ABC_DELAY_PS  ?= 860

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

RF32_LIB  := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
RF128_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LEVELS
# The top reads pcs_lane.sv for its port list only. The lane stays a black box
# there and is hardened on its own.
build/pcs_lane/1_synth.v: $(LANE_RTL)
build/pcs_lane/1_synth.v: SYNTH_RTL = $(LANE_RTL)
build/pcs_lane/1_synth.v: SYNTH_MACRO_LIBS = $(RF32_LIB)
build/pcs_lane/1_synth.v: SYNTH_BLACKBOX_RTL =

build/pcs_top/1_synth.v: $(TOP_RTL) rtl/lane/pcs_lane.sv
build/pcs_top/1_synth.v: SYNTH_RTL = $(TOP_RTL)
build/pcs_top/1_synth.v: SYNTH_MACRO_LIBS = $(RF32_LIB) $(RF128_LIB)
build/pcs_top/1_synth.v: SYNTH_BLACKBOX_RTL = rtl/lane/pcs_lane.sv

build/%/1_synth.v: flow/scripts/synth.tcl flow/synth.mk
	mkdir -p $(@D)
	DESIGN_NAME=$* \
	BUILD_DIR=$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RTL_FILES="$(SYNTH_RTL)" \
	MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	BLACKBOX_RTL="$(SYNTH_BLACKBOX_RTL)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	ABC_DELAY_PS=$(ABC_DELAY_PS) \
	$(YOSYS) -q -l $(@D)/1_synth.log -c flow/scripts/synth.tcl
	cat $(@D)/1_synth_cells.rpt

.PHONY: synth synth-pcs_lane synth-pcs_top
synth: synth-pcs_lane synth-pcs_top
synth-pcs_lane: build/pcs_lane/1_synth.v
synth-pcs_top: build/pcs_top/1_synth.v
