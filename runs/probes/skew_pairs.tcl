# Run: CHECK_DIR=DIR NETLIST_LANE=... SPEF_LANE=... NETLIST_TOP=... SPEF_TOP=... sta -no_init -no_splash -exit runs/probes/skew_pairs.tcl
# The core clock's skew across the hierarchy as scripts/clock_tree.tcl
# measures it (SS, func mode, OCV, common-path credit), split by the levels of
# the late and the early sink: top against top, top against lane, lane
# against top, lane against lane. Lockup latches are left out, as there.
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
set all {}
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
  lappend all [list $pin $edge $name $level [arrival $pin $edge max $clock] [arrival $pin $edge min $clock]]
}

# The largest late arrival less early arrival less credit over the pairs.
proc worst_pair {lates earlies} {
  global trees clock
  set lates [lsort -real -decreasing -index 4 $lates]
  set earlies [lsort -real -increasing -index 5 $earlies]
  set lowest [lindex $earlies 0 5]
  set skew -1.0
  set pair {}
  foreach a $lates {
    set late [lindex $a 4]
    if {$late - $lowest <= $skew} {
      break
    }
    foreach b $earlies {
      set bound [expr {$late - [lindex $b 5]}]
      if {$bound <= $skew} {
        break
      }
      if {[lindex $a 2] eq [lindex $b 2]} {
        continue
      }
      foreach sink [list $a $b] {
        set key [lindex $sink 2]
        if {![info exists trees($key)]} {
          set trees($key) [tree_path [lindex $sink 0] [lindex $sink 1] $clock]
        }
      }
      set value [expr {$bound - [credit $trees([lindex $a 2]) $trees([lindex $b 2]) $clock]}]
      if {$value > $skew} {
        set skew $value
        set pair [list [lindex $a 2] [lindex $b 2]]
      }
    }
  }
  list [ps $skew] $pair
}

set tops [lsearch -all -inline -index 3 $all top]
set lanes [lsearch -all -inline -index 3 $all lane]
foreach {label late early} [list top-top $tops $tops top-lane $tops $lanes lane-top $lanes $tops lane-lane $lanes $lanes] {
  lassign [worst_pair $late $early] skew pair
  puts "pairs: $label $skew ps, late [lindex $pair 0], early [lindex $pair 1]"
}
