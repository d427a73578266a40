# RETIRED: THE PADS AHEAD OF THE TOP'S CONTROLLER, ONE AFTER THE OTHER
# Not sourced by the flow, make or CI. Up to 2df271c (runs 30 to 35) the
# trim in level_changes of flow/scripts/eco_top.tcl chose the pad ahead of
# the top's controller first and then sized the pads there one by one, each
# judged by moving the top's range, read once, by the arrival change at the
# controller's clock input. At 2df271c it runs as part of 'make eco
# LEVEL=pcs_top'. Run 36's first pass (2803e27) took lane_padbuf_83 as
# BUFx2 at 100.1 ps by that reading, while a full reading after it gave
# 103.0 ps; since 16e00c9 the pad and the sizes are chosen together on a
# reading of the top's outermost registers (runs/18).
# It needs eco_top.tcl's session: clock_pairs.tcl sourced, $trunk, $net
# (the controller's clock net), $loads (its clock inputs), $lanes,
# $pad_masters and $size_masters.
# A pad ahead of the controller moves every register of the top by its
# delay, so the top's range is read once (trim_base) and then moved by the
# arrivals at the controller's clock input.
proc trim_base {pin} {
  global top_high top_early_low trim_pin trim_base
  update_top_range
  set trim_pin $pin
  get_property [get_pins $pin] arrival_max_rise
  set trim_base [list $top_high $top_early_low \
    [clock_arrival_at [get_pins $pin] core_clk $::balance_corner max] \
    [clock_arrival_at [get_pins $pin] core_clk $::balance_corner min]]
}

proc trim_worst {lanes} {
  global top_high top_early_low trim_pin trim_base
  lassign $trim_base high early late_base early_base
  get_property [get_pins $trim_pin] arrival_max_rise
  set top_high [expr {$high + 1e12 * ([clock_arrival_at [get_pins $trim_pin] core_clk $::balance_corner max] - $late_base)}]
  set top_early_low [expr {$early + 1e12 * ([clock_arrival_at [get_pins $trim_pin] core_clk $::balance_corner min] - $early_base)}]
  tcl::mathfunc::max {*}[lmap lane $lanes {lane_worst $lane}]
}

proc trim_pads_one_after_the_other {trunk net loads lanes} {
  global pad_masters size_masters
  set controller_pin [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]
  trim_base $controller_pin
  set best ""
  set best_worst [trim_worst $lanes]
  puts [format "eco_top: trim: no pad, worst pairing %.1f ps" $best_worst]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set pad [pad_buffer [lindex $pad_masters 0] $net $loads $x $y 0 trim_padbuf]
  foreach master $pad_masters {
    $pad swapMaster [[ord::get_db] findMaster $master]
    set worst [trim_worst $lanes]
    puts [format "eco_top: trim: pad %s, worst pairing %.1f ps" $master $worst]
    if {$worst < $best_worst - 0.5} {
      set best $master
      set best_worst $worst
    }
  }
  if {$best eq ""} {
    unpad_buffer $pad 0
    puts "eco_top: trim: no pad ahead of the controller"
  } else {
    $pad swapMaster [[ord::get_db] findMaster $best]
    puts "eco_top: trim: pad $best ahead of the controller"
  }

  # Finer steps: each pad ahead of the controller, the tree step's and this
  # one, takes the size that leaves the least worst pairing.
  set pads {}
  set pad_net [[$trunk findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$pad_net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([string match lane_padbuf_* [$load getName]] || [string match trim_padbuf_* [$load getName]])} {
        set next $load
      }
    }
    if {$next eq ""} {
      break
    }
    lappend pads $next
    set pad_net [[$next findITerm Y] getNet]
  }
  set best_worst [trim_worst $lanes]
  foreach inst $pads {
    set kept [[$inst getMaster] getName]
    set best $kept
    foreach master $size_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set worst [trim_worst $lanes]
      if {$worst < $best_worst - 0.5} {
        set best $master
        set best_worst $worst
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "eco_top: trim: %s %s (was %s), worst pairing %.1f ps" [$inst getName] $best $kept $best_worst]
  }

}
