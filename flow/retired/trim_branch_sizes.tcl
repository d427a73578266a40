# RETIRED: THE LANE BRANCH SIZES OF THE TOP'S CORE CLOCK TRIM
# Not sourced by the flow, make or CI. Until the commit after 5858f37 this
# loop ended level_changes in flow/scripts/eco_top.tcl, after the pads ahead
# of the top's controller; at 5858f37 it runs as part of 'make eco
# LEVEL=pcs_top'. It sized each buffer of the core clock's lane branch for
# the least worst pairing of the lanes below it, on the routed database's
# extracted parasitics. On run 33 it sized lane_clkbuf_2, _3, _4 and _5; the
# net from lane_clkbuf_1 to lane_clkbuf_2 and lane_clkbuf_5 then took new
# guides and came out of the ECO's routing with 23% more resistance, and the
# pins of lanes 4 to 7 came 14 ps later than the loop had read (runs/16).
# It needs eco_top.tcl's session: clock_pairs.tcl sourced, $trunk, $lanes,
# $size_masters.
proc trim_branch_sizes {trunk lanes} {
  global size_masters
  # The core clock's branch from the trunk down (the scan clock's branch,
  # lane_clkbuf_* as well, hangs on its own port).
  trim_report pads $lanes
  set branch {}
  set nets [list [[$trunk findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match lane_clkbuf_* [$load getName]]} {
        lappend branch $load
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  stop_on [expr {[llength $branch] == 0}] "no lane branch on the trunk"
  foreach inst $branch {
    set index [$inst getName]
    set below [lanes_below [[$inst findITerm Y] getNet]]
    set kept [[$inst getMaster] getName]
    set best $kept
    set best_worst [tcl::mathfunc::max {*}[lmap lane $below {lane_worst $lane}]]
    foreach master $size_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set worst [tcl::mathfunc::max {*}[lmap lane $below {lane_worst $lane}]]
      if {$worst < $best_worst - 0.5} {
        set best $master
        set best_worst $worst
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco_top: trim: %s %s (was %s), worst pairing of its lanes %.1f ps" \
      $index $best $kept $best_worst]
  }
  trim_report after $lanes
}
