# CLOCK PAIRINGS ACROSS THE LEVELS
# The lane's clock figures and the arrivals that the tree step (cts_lanes.tcl)
# and the top's ECO (eco_top.tcl) balance the lanes against the top by, at
# the balance corner, in ps, and the pad buffers both put in.

set clock_file $lane_dir/pcs_lane_clock_$balance_corner.txt
stop_on [expr {![file exists $clock_file]}] "no lane clock figures $clock_file"
set lane_figures {}
set channel [open $clock_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "core_clk"} {
    lappend lane_figures [lrange $line 1 end]
  }
}
close $channel
stop_on [expr {[llength $lane_figures] < 2 || [llength [lindex $lane_figures 0]] < 5}] \
  "core_clk figures missing in $clock_file"

# The lane's earliest and latest late arrival and its earliest early arrival
# after its pin, at the pin's transition, interpolated between the figures
# (extrapolated beyond the last two).
proc lane_internal {transition} {
  global lane_figures
  set index 0
  while {$index < [llength $lane_figures] - 2 && $transition > [lindex $lane_figures [expr {$index + 1}] 0]} {
    incr index
  }
  lassign [lindex $lane_figures $index] t0 n0 low0 high0 early0
  lassign [lindex $lane_figures [expr {$index + 1}] ] t1 n1 low1 high1 early1
  set f [expr {($transition - $t0) / double($t1 - $t0)}]
  list [expr {$low0 + $f * ($low1 - $low0)}] [expr {$high0 + $f * ($high1 - $high0)}] \
    [expr {$early0 + $f * ($early1 - $early0)}]
}

# Late arrivals of the top's registers and register files at the balance
# corner, by pin name, in ps, and the earliest early arrival among them
# (top_early). They are read from core_clk's own paths, as
# scripts/clock_tree.tcl reads them; lockup latches are left out as there.
set unreached 0
proc top_arrivals {} {
  global balance_corner
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set values {}
  set ::top_early 1e9
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match *lockup* $name]} {
      continue
    }
    set value [clock_arrival_at $pin core_clk $balance_corner max]
    set early [clock_arrival_at $pin core_clk $balance_corner min]
    if {$value eq "" || $early eq ""} {
      incr ::unreached
      continue
    }
    dict set values $name [expr {$value * 1e12}]
    set ::top_early [expr {min($::top_early, $early * 1e12)}]
    set ::top_pin_objects($name) $pin
  }
  stop_on [expr {[dict size $values] == 0}] "core_clk reaches none of the top's registers"
  return $values
}

proc top_range {} {
  set values [dict values [top_arrivals]]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set pad_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set size_masters [concat $pad_masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]

# The arrival property brings the timer up to date at the pin first; the
# paths themselves are then read for core_clk at the balance corner.
proc pin_arrival {lane {side max}} {
  global balance_corner
  set pin [get_pins $lane/core_clk]
  get_property $pin arrival_${side}_rise
  set value [clock_arrival_at $pin core_clk $balance_corner $side]
  stop_on [expr {$value eq ""}] "core_clk does not reach $lane/core_clk at $balance_corner"
  expr {$value * 1e12}
}

# The top's registers do not move with the lane branch, so their range is
# read again only after a change ahead of the top's controller.
proc update_top_range {} {
  global top_low top_high top_early_low
  lassign [top_range] top_low top_high
  set top_early_low $::top_early
}

# The two pairings across the levels for one lane, without common-path
# credit, which is the same for both: the top's latest late arrival against
# the lane's earliest early one, and the lane's latest late arrival against
# the top's earliest early one. Their difference is how far the lane is off
# its place: positive where it is early.
proc lane_pairs {lane} {
  global top_high top_early_low
  lassign [lane_internal [get_property [get_pins $lane/core_clk] slew_max]] low high early
  list [expr {$top_high - [pin_arrival $lane min] - $early}] \
    [expr {[pin_arrival $lane max] + $high - $top_early_low}]
}

proc lane_need {lane} {
  lassign [lane_pairs $lane] top_lane lane_top
  expr {($top_lane - $lane_top) / 2.0}
}

proc lane_worst {lane} {
  tcl::mathfunc::max {*}[lane_pairs $lane]
}

# Lanes on a net, directly or through pads and branch buffers.
proc lanes_below {net} {
  set lanes {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$load getMaster] getName] eq "pcs_lane"} {
      lappend lanes [$load getName]
    } elseif {[string match lane_padbuf_* [$load getName]] || [string match lane_clkbuf_* [$load getName]]} {
      lappend lanes {*}[lanes_below [[$load findITerm Y] getNet]]
    }
  }
  return $lanes
}

# A buffer between a net and some of its loads. insert_buffer crashed here
# while naming its new cell (run 18), so the cell and net are made directly.
set pad_buffers 0
proc pad_buffer {master_name input loads x y {estimate 1} {prefix lane_padbuf}} {
  global block pad_buffers
  set name ${prefix}_[incr pad_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $buffer
}

# Takes a pad out again: its loads return to its input net.
proc unpad_buffer {buffer {estimate 1}} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  if {$estimate} {
    estimate_parasitics -placement
  }
}
