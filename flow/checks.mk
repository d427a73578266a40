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
OWN_CHECKS := own-gray own-clock own-slvt own-flat own-power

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
	$(OWN_LANE) SPEF_LANE=$(LANE_OUT)/parasitics/SS.spef $(OWN_STA) scripts/idle_power.tcl
