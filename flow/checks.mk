# OWN CHECKS
# Figures that signoff does not measure. They read the final netlists and
# parasitics that 'signoff run' leaves under build/signoff/<level>/, so they
# run after it and before the next run empties that folder.
OWN_DIR := $(BUILD_ROOT)/own
LANE_OUT := $(BUILD_ROOT)/signoff/pcs_lane
TOP_OUT := $(BUILD_ROOT)/signoff/pcs_top
OWN_STA := timeout 7200 sta -no_init -no_splash -threads 4 -exit
OWN_LANE := CHECK_DIR=$(OWN_DIR) NETLIST_LANE=$(LANE_OUT)/layout/final.v
OWN_TOP := $(OWN_LANE) NETLIST_TOP=$(TOP_OUT)/layout/final.v
OWN_SPEF := SPEF_LANE=$(LANE_OUT)/parasitics/SS.spef SPEF_TOP=$(TOP_OUT)/parasitics/SS.spef
OWN_CHECKS := own-gray own-clock own-slvt own-flat own-power own-hops

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

own-gray:
	$(OWN_TOP) $(OWN_SPEF) $(OWN_STA) scripts/gray_buses.tcl

own-clock:
	$(OWN_TOP) $(OWN_SPEF) $(OWN_STA) scripts/clock_tree.tcl

own-slvt:
	$(OWN_TOP) DB_PLACED=$(LANE_DIR)/4_place.odb DB_FINAL=$(LANE_DIR)/6_final.odb timeout 600 openroad -no_init -exit scripts/slvt_share.tcl

# One sta session for each mode and corner, started by the script itself.
own-flat:
	$(OWN_TOP) PARASITICS_LANE=$(LANE_OUT)/parasitics PARASITICS_TOP=$(TOP_OUT)/parasitics timeout 36000 sta -no_init -no_splash -exit scripts/flat_timing.tcl

own-power:
	$(OWN_TOP) $(OWN_SPEF) $(OWN_STA) scripts/idle_power.tcl

# The structure behind the top's func-mode cut of the lanes' scan pins, on the
# final database of each level.
own-hops:
	LEVEL=pcs_lane BUILD_DIR=$(LANE_DIR) timeout 600 openroad -exit -no_init -threads 4 scripts/scan_hops.tcl
	LEVEL=pcs_top BUILD_DIR=$(BUILD_ROOT)/pcs_top timeout 1800 openroad -exit -no_init -threads 4 scripts/scan_hops.tcl

# SIGN-OFF
# Every level from its RTL to GDS, then the signoff command on both levels and
# the project's own scripts. Each step runs even when an earlier one fails, so
# that one pass gives the whole picture, and the target fails if any step did.
# SIGNOFF_ARGS=--record writes a passing run's figures to runs/signoff.csv.
SIGNOFF_STEPS := signoff-lane signoff-top own-checks scan-final xcheck handoff
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-build signoff-lane signoff-top scan-final

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build || exit 1; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "--- $$step FAILED"; }; \
	done; \
	exit $$status

signoff-build:
	$(MAKE) --no-print-directory finish LEVEL=pcs_lane
	$(MAKE) --no-print-directory abstract LEVEL=pcs_lane
	$(MAKE) --no-print-directory synth-pcs_top
	$(MAKE) --no-print-directory finish LEVEL=pcs_top

# signoff exits 0 on OPEN (every failure listed as pending), so the verdict
# line decides here: only SIGNOFF PASS passes.
signoff-lane:
	signoff run signoff/pcs_lane.toml $(SIGNOFF_ARGS) --out $(LANE_OUT) | tee $(BUILD_ROOT)/signoff_pcs_lane.log
	tail -n 1 $(BUILD_ROOT)/signoff_pcs_lane.log | grep -q "^SIGNOFF PASS"

signoff-top:
	signoff run signoff/pcs_top.toml $(SIGNOFF_ARGS) --out $(TOP_OUT) | tee $(BUILD_ROOT)/signoff_pcs_top.log
	tail -n 1 $(BUILD_ROOT)/signoff_pcs_top.log | grep -q "^SIGNOFF PASS"

# The chains of the final netlists, lane alone and the top through all lanes.
scan-final:
	python3 scripts/scan_shift.py --level pcs_lane --netlist $(LANE_DIR)/6_final.v --work $(BUILD_ROOT)/scan/final_lane
	python3 scripts/scan_shift.py --level pcs_top --lane-netlist $(LANE_DIR)/6_final.v \
	  --netlist $(BUILD_ROOT)/pcs_top/6_final.v --work $(BUILD_ROOT)/scan/final_top

# SUPPLY FEED POINTS
# The bumps that signoff's drop check feeds the top from, written from the
# top's grid. The file is committed; run this after a change to the grid.
.PHONY: bump-sources
bump-sources:
	DB=$(BUILD_ROOT)/pcs_top/3_pdn.odb OUT=signoff/pcs_top.sources.toml openroad -exit -no_init scripts/bump_sources.tcl
