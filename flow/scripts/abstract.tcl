source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
# TIMING_VIEW drops the SDC's set_driving_cell, which the model would count into every arc.
set ::env(TIMING_VIEW) 1
load_stage 4_place
estimate_parasitics -placement

write_timing_model -library_name pcs_lane_$corner -cell_name pcs_lane $build_dir/pcs_lane_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/pcs_lane.lef
}
