# Run: CHECK_DIR=DIR NETLIST_LANE=... SPEF_LANE=... NETLIST_TOP=... SPEF_TOP=... sta -no_init -no_splash -exit runs/probes/skew_sinks.tcl
# Every core_clk sink of the flat design at SS in func mode, as
# scripts/clock_tree.tcl reads it: name, level, late and early arrival in ps,
# and the cell that drives its clock net. Written to CHECK_DIR/skew_sinks.txt
# for a histogram of the two levels' spreads. Lockup latches are left out.
source [file join [file dirname [info script]] .. .. scripts sta_session.tcl]
suppress_msg 1212 198 1010 1655 1551
read_libraries SS
set top [read_design]
read_parasitics $top [setting SPEF_LANE] [setting SPEF_TOP]
set ::clock_tree_built 1
read_sdc [need_file [setting SDC_DIR flow/constraints]/${top}_func.sdc]
set ::sta_crpr_enabled 1
sta::worst_slack_cmd max

set clock core_clk
set out [open [file join [setting CHECK_DIR] skew_sinks.txt] w]
puts $out "# pin level late_ps early_ps leaf_driver"
set count 0
foreach pin [all_registers -clock_pins] {
  if {$clock ni [lmap one [get_property $pin clocks] {get_property $one name}]} {
    continue
  }
  set edge [active_edge $pin]
  set name [get_full_name $pin]
  if {$edge eq "" || [string match *lockup* $name]} {
    continue
  }
  set level [expr {[string match u_lane* $name] ? "lane" : "top"}]
  set driver "-"
  set net [get_nets -of_objects $pin]
  foreach d [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_full_name $d]
  }
  puts $out [format "%s %s %.2f %.2f %s" $name $level \
    [expr {[arrival $pin $edge max $clock] * 1e12}] [expr {[arrival $pin $edge min $clock] * 1e12}] $driver]
  incr count
}
close $out
puts "sinks: $count written"
