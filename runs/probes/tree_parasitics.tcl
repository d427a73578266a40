# Run: LEVEL=pcs_top BUILD_DIR=build/pcs_top SDC=flow/constraints/pcs_top.sdc STAGE=5_cts OUT=DIR openroad -exit -no_init runs/probes/tree_parasitics.tcl
# A stage's netlist and its placement-estimate parasitics, clock wires on M5 as
# the tree step estimates them, for scripts/clock_tree.tcl before routing
# (NETLIST_TOP=DIR/STAGE.v SPEF_TOP=DIR/STAGE.spef).
source flow/scripts/common.tcl
set_thread_count 4
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out

read_physical
read_libraries SS
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
write_verilog $out/$stage.v
estimate_parasitics -placement -spef_file $out/$stage.spef
