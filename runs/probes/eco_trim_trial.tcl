# Run (from the repository's root): LEVEL=pcs_top BUILD_DIR=<build>/pcs_top SDC=flow/constraints/pcs_top.sdc \
#   openroad -exit -no_init -threads 4 runs/probes/eco_trim_trial.tcl
# The top ECO's level changes (flow/scripts/eco_top.tcl: the outlying
# registers of the top's tree, then the trim against the lanes) on a routed
# top's 6_2_route database and its extracted parasitics, without the hold
# repair or any routing; nothing is written. TRIAL_STAGE=6_final with
# TRIAL_REPORT_ONLY=1 reads a finished top's pairings instead, for comparing
# the trim's reading with the routed result.
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set_thread_count 4
set corners {SS TT FF}
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "6_2_route"}]
load_corners $stage $corners
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
set channel [open flow/scripts/eco_top.tcl]
set text [read $channel]
close $channel
stop_on [expr {![regsub {\nsource \[file dirname \[info script\]\]/eco.tcl\s*$} $text "\n" text]}] "no eco.tcl line"
eval $text
set ::eco_top_dir [file normalize flow/scripts]
set t0 [clock seconds]
set ::balance_corner SS
puts "trial: top spread [top_spread] ps (extracted), [expr {[clock seconds]-$t0}] s"
if {[info exists ::env(TRIAL_REPORT_ONLY)]} {
  uplevel #0 [list source [file join $::eco_top_dir clock_pairs.tcl]]
  set lanes [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "pcs_lane" ? [$inst getName] : [continue]}}]]
  trim_report final $lanes
  exit
}
set t1 [clock seconds]
level_changes
puts "trial: level_changes [expr {[clock seconds]-$t1}] s"
puts "trial: setup SS [setup_worst] ps"
puts "trial: done in [expr {[clock seconds]-$t0}] s"
