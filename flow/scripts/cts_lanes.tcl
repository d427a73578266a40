# LANE BRANCH
# In one tree with the top's registers the tool reached the lanes' core_clk
# pins at 325 to 419 ps and the top's registers at 478 ps mean (SS), so the
# lanes' registers, about 203 ps further in, came 50 to 145 ps late (run 16).
# The lane pins get a branch of their own from the clock pin instead: a
# binary tree of BUFx12f over the row, with a buffer for all eight lanes,
# each four and each two.
#
# Skew across the hierarchy pairs the latest sink of one level with the
# earliest of the other. Those two paths share only what lies ahead of the
# split, so the derate and the Liberty capacitance range take about 64 ps of
# the 100 ps for two unshared paths of 400 ps (runs/10, run 28). The tree
# therefore gets a trunk buffer that both levels share, the top's latest
# leaves move up, and each lane pin is placed midway between the top's
# earliest and latest registers, counting the lane's own earliest and latest
# sinks, rather than by the means.
source [file dirname [info script]]/clock_pairs.tcl

stop_on [expr {[llength $lane_clock_pins] != 8}] "[llength $lane_clock_pins] lane core_clk pins, not 8"

set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_buffers 0

proc branch_node {input pins} {
  global block branch_master branch_buffers
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $input
    return
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set name lane_clkbuf_[incr branch_buffers]
  set buffer [odb::dbInst_create $block $branch_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::max {*}$ys] + [dbu 4.0])}]
  $buffer setPlacementStatus PLACED
  set half [expr {[llength $pins] / 2}]
  branch_node $net [lrange $pins 0 [expr {$half - 1}]]
  branch_node $net [lrange $pins $half end]
}

set pins_west_to_east [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $lane_clock_pins]
branch_node [[find_port $block core_clk] getNet] $pins_west_to_east
puts "cts: lane branch of $branch_buffers buffers"

# SHARED TRUNK
# One BUFx12f at the clock pin drives the top's controller and the lane
# branch. Both levels then share its delay and take common-path credit for
# it, and the port's long wire no longer loads the controller's input
# (trial on run 28's tree: skew 123.3 to 115.3 ps, insertion 24 ps less).
set port_net [[find_port $block core_clk] getNet]
set trunk_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads $iterm
  }
}
lassign [[find_port $block core_clk] getFirstPinLocation] found port_x port_y
set port_x [expr {min(max($port_x, [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 1.0])}]
set port_y [expr {min(max($port_y, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
set trunk [pad_buffer BUFx12f_ASAP7_75t_L $port_net $trunk_loads $port_x $port_y 0 core_trunk]
set trunk_net [[$trunk findITerm Y] getNet]
detailed_placement
estimate_parasitics -placement

# The controller's clock inputs are the trunk's loads other than the branch.
set controller_pins {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && ![string match lane_clkbuf_* [[$iterm getInst] getName]]} {
    lappend controller_pins $iterm
  }
}
set controller_pin [[[lindex $controller_pins 0] getInst] getName]/[[[lindex $controller_pins 0] getMTerm] getName]

# The mean that the scan branch keeps its relation to, as the tree step has
# measured it since run 20 (the tool's own arrival measure, which reads
# lower than the clock's paths).
proc top_mean {} {
  global balance_corner
  lassign [::clock_arrival::measure core_clk] name pins means
  set values {}
  dict for {pin by_corner} $pins {
    if {![string match u_lane* [sta::get_full_name $pin]]} {
      lappend values [sta::time_sta_ui [dict get $by_corner $balance_corner]]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# LATE LEAVES
# The top's latest registers sat on leaves whose input wires were 17 to
# 23 ps long, placed far from their branch (ports 3 and 0, run 26). The
# leaf of the latest register takes its input one level up, from its
# parent's input net, as long as that brings the latest arrival in by at
# least 1 ps; a leaf moved up loads the net above it and slows the rest, so
# the loop stops at the first move that gains less (on run 28's placement:
# one leaf, 8.9 ps; a second would have cost 14 ps).
set hoisted 0
while {$hoisted < 24} {
  set arrivals [top_arrivals]
  set latest ""
  set latest_time -1e9
  dict for {name time} $arrivals {
    if {$time > $latest_time} {
      set latest $name
      set latest_time $time
    }
  }
  set leaf_net [[sta::sta_to_db_pin $::top_pin_objects($latest)] getNet]
  set leaf [driver_cell $leaf_net]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    puts "cts: latest top register $latest at [format %.1f $latest_time] ps is on no tree leaf"
    break
  }
  set leaf_input [input_iterm $leaf]
  set parent_net [$leaf_input getNet]
  set parent [driver_cell $parent_net]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    puts "cts: leaf [$leaf getName] hangs on no buffer"
    break
  }
  set grand_net [[input_iterm $parent] getNet]
  $leaf_input disconnect
  $leaf_input connect $grand_net
  estimate_parasitics -placement
  set after [lindex [top_range] 1]
  if {$after > $latest_time - 1.0} {
    $leaf_input disconnect
    $leaf_input connect $parent_net
    estimate_parasitics -placement
    puts [format "cts: leaf %s up would leave the latest top register at %.1f ps, from %.1f ps: kept" \
      [$leaf getName] $after $latest_time]
    break
  }
  incr hoisted
  puts [format "cts: leaf %s one level up, latest top register %.1f ps, was %.1f ps (%s)" \
    [$leaf getName] $after $latest_time $latest]
}
puts "cts: $hoisted late leaves moved one level up ($unreached register pins without a core_clk path at $balance_corner left out)"

# EARLY LEAVES
# The top's earliest registers bind against the lanes' latest sinks once the
# late leaves are in (trial on run 28's placement: top's latest against a
# lane's earliest 96.4 ps, a lane's latest against the top's earliest
# 93.6 ps). Each leaf that holds one of the earliest 5% of the top's
# registers gets a BUFx6f in front of it, about 20 ps, which leaves it well
# before the top's latest. The lanes are placed after this, on the narrower
# range.
set arrivals [top_arrivals]
set values [lsort -real [dict values $arrivals]]
set threshold [lindex $values [expr {[llength $values] / 20}]]
lassign [list [lindex $values 0] [lindex $values end]] early_before late_before
set early_leaves {}
dict for {name time} $arrivals {
  if {$time >= $threshold} {
    continue
  }
  set leaf [driver_cell [[sta::sta_to_db_pin $::top_pin_objects($name)] getNet]]
  if {$leaf ne "NULL" && [string match clkbuf_leaf_* [$leaf getName]] && [$leaf getName] ni $early_leaves} {
    lappend early_leaves [$leaf getName]
  }
}
set early_pads {}
foreach name $early_leaves {
  set leaf [$block findInst $name]
  set leaf_input [input_iterm $leaf]
  lassign [$leaf getLocation] x y
  lappend early_pads [pad_buffer BUFx6f_ASAP7_75t_L [$leaf_input getNet] [list $leaf_input] $x $y 0 early_padbuf]
}
estimate_parasitics -placement
lassign [top_range] early_after late_after
if {$late_after > $late_before + 0.5} {
  foreach buffer $early_pads {
    unpad_buffer $buffer
  }
  puts [format "cts: pads on %d early leaves would take the latest top register to %.1f ps, from %.1f ps: taken out" \
    [llength $early_pads] $late_after $late_before]
} else {
  puts [format "cts: %d early leaves padded (registers before %.1f ps), top registers %.1f to %.1f ps, were %.1f to %.1f ps" \
    [llength $early_pads] $threshold $early_after $late_after $early_before $late_before]
}

# LANE OFFSET
# Each lane is placed so that its two pairings with the top come out equal:
# the top's latest late arrival against the lane's earliest early one, and
# the lane's latest late arrival against the top's earliest early one. The
# sizes were first chosen by the lanes' offset in late arrivals alone, which
# read the lane-against-top pairing 2.6 ps worse in flat timing than that
# model (run 29's tree). A pad buffer moves a net by 21 to 32 ps at the
# least (run 28's placement), too coarse for the 10 ps or so that was
# needed, so the lanes are moved by the sizes of the branch's buffers, from
# the root down. Where the lanes come late, a pad goes ahead of the top's
# controller first, and where they come more than 15 ps early, a pad in
# front of each lane pin.
update_top_range

proc lane_names {} {
  global pins_west_to_east
  lmap iterm $pins_west_to_east {[$iterm getInst] getName}
}

# Delay that each master adds at a pin, in ps, measured there and taken out.
proc pad_delays {iterm pin_name x y} {
  global pad_masters
  set delays {}
  foreach master $pad_masters {
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set buffer [pad_buffer $master [$iterm getNet] [list $iterm] $x $y]
    dict set delays $master [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $before}]
    unpad_buffer $buffer
  }
  return $delays
}

# The master, or ordered pair, whose delay comes nearest to a need.
proc best_pads {delays need} {
  set best {}
  set best_error [expr {abs($need)}]
  dict for {first d1} $delays {
    if {abs($need - $d1) < $best_error} {
      set best [list $first]
      set best_error [expr {abs($need - $d1)}]
    }
    dict for {second d2} $delays {
      if {abs($need - $d1 - $d2) < $best_error - 0.5} {
        set best [list $first $second]
        set best_error [expr {abs($need - $d1 - $d2)}]
      }
    }
  }
  return $best
}

# Sizes a branch buffer to the master that leaves the least worst pairing
# over the lanes it drives.
proc size_branch {inst lanes} {
  global size_masters
  set best ""
  set best_worst 1e9
  foreach master $size_masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set worst [tcl::mathfunc::max {*}[lmap lane $lanes {lane_worst $lane}]]
    if {$worst < $best_worst - 0.1} {
      set best $master
      set best_worst $worst
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "cts: %s sized to %s, worst pairing of its lanes %.1f ps" [$inst getName] $best $best_worst]
}

proc lanes_lead {} {
  tcl::mathfunc::max {*}[lmap lane [lane_names] {expr {-[lane_need $lane]}}]
}
set lead [lanes_lead]
set first_lead $lead
set delayed 0
set delays {}
while {$lead > 2.0 && $delayed < 4} {
  if {[dict size $delays] == 0} {
    lassign [[lindex $controller_pins 0] getAvgXY] found cx cy
    set delays [pad_delays [lindex $controller_pins 0] $controller_pin $cx $cy]
  }
  # A pad delays the top's registers, so the target moves by as much. The
  # smallest pad that covers the lead is taken, or the largest, and the
  # branch's sizes follow.
  set choice ""
  set largest ""
  dict for {master delay} $delays {
    if {$delay >= $lead && ($choice eq "" || $delay < [dict get $delays $choice])} {
      set choice $master
    }
    if {$largest eq "" || $delay > [dict get $delays $largest]} {
      set largest $master
    }
  }
  if {$choice eq ""} {
    set choice $largest
  }
  pad_buffer $choice [[lindex $controller_pins 0] getNet] $controller_pins $port_x $port_y
  incr delayed
  update_top_range
  set lead [lanes_lead]
}
puts [format "cts: lanes up to %.1f ps late, %d pads ahead of the top's controller, top registers %.1f to %.1f ps" \
  $first_lead $delayed $top_low $top_high]

set added 0
set delays {}
foreach iterm $pins_west_to_east {
  set lane [[$iterm getInst] getName]
  set need [lane_need $lane]
  if {$need > 15.0} {
    lassign [$iterm getAvgXY] found x y
    if {[dict size $delays] == 0} {
      set delays [pad_delays $iterm $lane/core_clk $x [expr {$y + [dbu 2.0]}]]
      puts "cts: pad delays at a lane pin [lmap {m d} $delays {format %s:%.1f [string map {_ASAP7_75t_L {}} $m] $d}]"
    }
    # Pads only up to the need, so that sizing is left the rest.
    set pads [best_pads $delays $need]
    set total 0.0
    foreach master $pads {
      set total [expr {$total + [dict get $delays $master]}]
    }
    if {$total <= $need + 2.0} {
      foreach master $pads {
        pad_buffer $master [$iterm getNet] [list $iterm] $x [expr {$y + [dbu 2.0]}]
        incr added
      }
    }
  }
}
puts "cts: $added pads in front of the lanes"

# The branch's buffers from the root down, each for the worst pairing of the
# lanes below it. The larger
# masters (BUFx16f, BUFx24) let a level come earlier than with BUFx12f.
for {set index 1} {$index <= $branch_buffers} {incr index} {
  set inst [$block findInst lane_clkbuf_$index]
  size_branch $inst [lanes_below [[$inst findITerm Y] getNet]]
}

foreach lane [lane_names] {
  lassign [lane_pairs $lane] top_lane lane_top
  puts [format "cts: %s core_clk pin at %.1f ps late, %.1f ps early; top's latest against its earliest %.1f ps, its latest against the top's earliest %.1f ps (no credit)" \
    $lane [pin_arrival $lane max] [pin_arrival $lane min] $top_lane $lane_top]
}
detailed_placement
estimate_parasitics -placement
set top_mean [top_mean]

# SCAN CLOCK BRANCH
# In shift every register runs on scan_clk, the top's through its
# controllers and trees and the lanes' through their own. The port's driver
# alone fed the lane pins and the top's controllers across the block, so
# after global route the top's registers took scan_clk 668 ps after the pin
# and lane 0's pin 260 ps (slew 239 ps), and the lanes' outputs missed hold
# at the top's input registers by up to 53 ps (SS, run 20). A buffer at the
# pin now drives the controllers and a branch to the lane pins as for
# core_clk. Each lane pin is then padded so that it trails the top's scan_clk
# mean by as much as its core_clk pin trails the top's core_clk mean, since
# the lanes' output registers sit on the same core tree in both modes.
set scan_port [find_port $block scan_clk]
set scan_net [$scan_port getNet]
set scan_pins {}
foreach iterm $pins_west_to_east {
  set scan_iterm [[$iterm getInst] findITerm scan_clk]
  lappend scan_pins $scan_iterm
  $scan_iterm disconnect
}
set scan_controller_pins {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend scan_controller_pins $iterm
  }
}
lassign [$scan_port getFirstPinLocation] found scan_x scan_y
set core_box [$block getCoreArea]
set scan_x [expr {min(max($scan_x, [$core_box xMin] + [dbu 1.0]), [$core_box xMax] - [dbu 1.0])}]
set scan_y [expr {min(max($scan_y, [$core_box yMin] + [dbu 1.0]), [$core_box yMax] - [dbu 1.0])}]
pad_buffer BUFx12f_ASAP7_75t_L $scan_net $scan_controller_pins $scan_x $scan_y
set scan_root [[lindex $scan_controller_pins 0] getNet]
branch_node $scan_root $scan_pins
detailed_placement
estimate_parasitics -placement

proc scan_mean {} {
  global balance_corner
  lassign [::clock_arrival::measure scan_clk] name pins means
  set values {}
  dict for {pin by_corner} $pins {
    if {![string match u_lane* [sta::get_full_name $pin]]} {
      lappend values [sta::time_sta_ui [dict get $by_corner $balance_corner]]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc scan_lead {pins} {
  global top_mean top_scan_mean
  set lead 0.0
  foreach iterm $pins {
    set lane [[$iterm getInst] getName]
    set target [expr {[get_property [get_pins $lane/core_clk] arrival_max_rise] + $top_scan_mean - $top_mean}]
    set lead [expr {$lead + [get_property [get_pins $lane/scan_clk] arrival_max_rise] - $target}]
  }
  expr {$lead / [llength $pins]}
}

# Where the lane pins come late, buffers go in ahead of the top's controllers.
set top_scan_mean [scan_mean]
set scan_delayed 0
while {[scan_lead $scan_pins] > 6.0 && $scan_delayed < 12} {
  set controller_pin [[[lindex $scan_controller_pins 0] getInst] getName]/[[[lindex $scan_controller_pins 0] getMTerm] getName]
  set before [get_property [get_pins $controller_pin] arrival_max_rise]
  pad_buffer BUFx6f_ASAP7_75t_L [[lindex $scan_controller_pins 0] getNet] $scan_controller_pins $scan_x $scan_y
  incr scan_delayed
  set top_scan_mean [expr {$top_scan_mean + [get_property [get_pins $controller_pin] arrival_max_rise] - $before}]
}
if {$scan_delayed > 0} {
  set top_scan_mean [scan_mean]
}

set scan_added 0
foreach iterm $scan_pins {
  set lane [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set target [expr {[get_property [get_pins $lane/core_clk] arrival_max_rise] + $top_scan_mean - $top_mean}]
  for {set step 0} {$step < 24} {incr step} {
    set arrival [get_property [get_pins $lane/scan_clk] arrival_max_rise]
    if {$arrival > $target - 6.0} {
      break
    }
    pad_buffer BUFx4_ASAP7_75t_L [$iterm getNet] [list $iterm] $x [expr {$y + [dbu 2.0]}]
    incr scan_added
  }
  puts [format "cts: %s scan_clk pin at %.1f ps, target %.1f ps" $lane $arrival $target]
}
puts [format "cts: scan_clk %d buffers ahead of the top's controllers, %d in front of the lanes, top registers %.1f ps" \
  $scan_delayed $scan_added $top_scan_mean]
detailed_placement
