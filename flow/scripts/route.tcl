source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

# DETAILED ROUTE
# From the repaired global routes. The router's markers are written after each
# iteration (6_route_drc.rpt-N), so that their places can be read while it runs.
set corners {SS FF}
load_corners 6_1_grt $corners
set ::clock_tree_built 1
read_constraints
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# ANTENNAS
# The kit has no antenna rules and no diode, so this only confirms a clean check.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  puts "repair_antennas: $message"
}
check_antennas -report_file $build_dir/6_route_antennas.rpt

# DETAILED ROUTE
# ROUTE_END_ITER bounds the router's iterations for a trial that is to end
# dirty but in known time.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $build_dir/6_route_drc.rpt -output_maze $build_dir/6_route_maze.log \
  -droute_end_iter $end_iter -verbose 1 -drc_report_iter_step 1
set markers 0
if {[file exists $build_dir/6_route_drc.rpt]} {
  set channel [open $build_dir/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: $markers router violations"
check_antennas -report_file $build_dir/6_route_antennas.rpt

# FILL
# Each threshold voltage has its own implant, so fill comes in all three.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
  puts $message
  stop_on 1 "placement is not legal after fill"
}
global_connect

save_stage 6_2_route
stop_on [expr {$markers > 0}] "$markers router violations remain, see $build_dir/6_route_drc.rpt"
