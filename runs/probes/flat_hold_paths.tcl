# Run: CHECK_DIR=DIR NETLIST_LANE=... NETLIST_TOP=... PARASITICS_LANE=DIR PARASITICS_TOP=DIR FLAT_MODE=func FLAT_CORNER=FF sta -no_init -no_splash -exit runs/probes/flat_hold_paths.tcl
# The worst hold endpoints of scripts/flat_timing.tcl's session for one mode
# and corner, with the first path in full: the same netlists, parasitics,
# SDC and lane crossing bounds, read through flat_timing.tcl's procedures.
set ::env(FLAT_MODE_PROBE) 1
source [file join [file dirname [info script]] .. .. scripts sta_session.tcl]
set text [read [open [file join [file dirname [info script]] .. .. scripts flat_timing.tcl]]]
eval [string range $text [string first "proc slack_lines" $text] [expr {[string first "# One session for each mode" $text] - 1}]]
session [setting FLAT_MODE] [setting FLAT_CORNER]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -digits 4
