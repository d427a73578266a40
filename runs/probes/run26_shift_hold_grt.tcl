# Run: LEVEL=pcs_top BUILD_DIR=build/pcs_top STAGE=6_1_grt CORNER=FF openroad -exit runs/probes/run26_shift_hold_grt.tcl
# Shift-mode hold at the top through the lanes' shift views, on a saved stage
# with global-routing parasitics: what the flow's SDC and the lanes' flow
# views do not show.
source flow/scripts/common.tcl
set_thread_count 4
read_physical

# Clock gates without their 'when' condition, as abstract.tcl reads them.
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
set scratch [file join $build_dir probe_libs]
file mkdir $scratch
foreach vt {LVT RVT SLVT} {
  foreach {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $lib_dir/$name]
  set text [read $channel]
  close $channel
  set pattern {(sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\n[^\n]*\n[^\n]*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  regsub -all $pattern $text {\1} text
  set copy $scratch/$name
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
foreach macro $::macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $lane_dir/pcs_lane_shift_$corner.lib

read_db $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc flow/constraints/pcs_top_shift.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing

report_worst_slack -min
report_tns -min
set failing [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "shift $corner hold: [llength $failing] endpoints below 0"
set kinds {}
foreach path $failing {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\]} $pin {[*]} pin
  regsub {^u_lane[0-9]} $pin {u_lane*} pin
  dict incr kinds $pin
}
dict for {pin count} $kinds {
  puts "  $count $pin"
}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
