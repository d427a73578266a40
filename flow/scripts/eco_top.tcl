# repair_timing on a routed block takes the detailed-routing parasitics, which
# legalize the whole block after each buffer, about 55 s a buffer at the top.
# The top's hold repair therefore keeps the extracted parasitics and estimates
# only the nets it changes.
rename repair_timing ::rsz_repair_timing
proc repair_timing {args} {
  sta::parse_key_args repair_timing args keys {-hold_margin -max_buffer_percent} flags {-hold -verbose}
  if {![info exists flags(-hold)] || [llength $args] > 0 || ![info exists keys(-hold_margin)]
      || ![info exists keys(-max_buffer_percent)]} {
    error "eco_top: repair_timing is expected as eco.tcl calls it, with -hold, a margin and a buffer share"
  }
  est::set_parasitics_src placement
  # The lanes' launch, read early. On run 30's routed top, flat timing
  # (scripts/flat_timing.tcl) read hold -4.3 ps at FF from u_lane5/out_data[3]
  # to u_port2.u_input1.input_data_q[3], where signoff on the lanes' timing
  # views read +7.5 ps: the views give the lanes' outputs about 12 ps later
  # than flat timing does. The lanes' timing models carry no derate of their
  # own (the FF view's arc to out_data[3] at 4 fF, 166.7 ps, is the lane's
  # nominal path, read on the lane of commit 2f29d9a), so the gap is not a
  # derate counted twice; it was not traced further. For the repair only,
  # the lanes' arcs take an early derate of eco_lane_early_derate (0.88, the
  # SDC's 0.95 less 0.07, about 12 ps of a 165 ps launch), and are set back to
  # the SDC's early cell derate after it; setup and signoff read the SDC.
  set lanes [get_cells -quiet -filter {ref_name == pcs_lane} *]
  stop_on [expr {[llength $lanes] != 8}] "eco_top: [llength $lanes] lane instances, not 8"
  set channel [open $::env(SDC)]
  set sdc_text [read $channel]
  close $channel
  stop_on [expr {![regexp -line {^set_timing_derate -early ([0-9.]+) -cell_delay\s*$} $sdc_text -> sdc_early]}] \
    "eco_top: no global early cell derate in $::env(SDC)"
  set_timing_derate -early $::eco_lane_early_derate -cell_delay $lanes
  puts "eco_top: lanes' cell arcs at an early derate of $::eco_lane_early_derate for the hold repair"
  rsz::repair_hold 0.0 [sta::time_ui_sta $keys(-hold_margin)] 0 \
    [expr {$keys(-max_buffer_percent) / 100.0}] 10000 -1 0 [info exists flags(-verbose)]
  set_timing_derate -early $sdc_early -cell_delay $lanes
  puts "eco_top: lanes' cell arcs back at the SDC's early derate of $sdc_early"
}
set eco_lane_early_derate 0.88

# SLEW NETS
# eco.tcl's split_slow_nets looks each net up by the timer's name, and a bus
# net such as ring_data[138], stored escaped in the database, was then found
# nowhere: run 29's ECO stopped there. The top's version takes the nets from
# the timer's objects, whose database names serve the timer's queries as they
# are, and gives a net with one load its buffer halfway along, since one at
# the load would see the same wire. It replaces eco.tcl's once that is
# defined, so that the lane's ECO and its hashes stay as they are.
proc ::top_split_slow_nets {pins} {
  set block [ord::get_db_block]
  set count 0
  set nets {}
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    stop_on [expr {[llength $found] != 1}] "slew miss at $pin, which names [llength $found] pins"
    set net [sta::sta_to_db_net [get_nets -of_objects $found]]
    stop_on [expr {$net eq "NULL"}] "slew miss at $pin on no net of the database"
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set name [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign $driver driver_x driver_y
    set ranked [lsort -integer -index 3 [lmap load $loads {
      lassign $load x y pin
      list $x $y $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    if {[llength $ranked] == 1} {
      set centre [list [microns [expr {($sum_x + $driver_x) / 2}]] [microns [expr {($sum_y + $driver_y) / 2}]]]
    } else {
      set centre [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]]
    }
    incr count
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $name \
      -load_pins [get_pins [lmap load $far {lindex $load 2}]] -location $centre \
      -buffer_name slew_split_$count -net_name slew_split_net_$count
    puts "eco: $name split, [llength $far] of [llength $ranked] loads behind a buffer at $centre"
  }
}

# SLEW MARGIN
# The list of loads to split is read before the ECO routes every net again,
# and the new routing can take a load over the limit that passed before it:
# run 29's place5645/A, the one load of ring_data[137], read 325.5 ps at SS
# after the ECO against the Liberty limit of 320 ps, which signoff checks.
# On run 29's routed database that load read 284.9 ps before the ECO, and
# 323.3 ps after a trial ECO with a margin of 15 ps, so the routing from the
# guides can add 40 ps to a long net with one load. The top's list
# therefore takes every load within eco_slew_margin (40 ps) of the limit
# (8 nets on run 29's routed database: net4588, net4708, net4500, _11761_
# and ring_data[137], [138], [139] and [142]),
# read with the design's limit lowered by as much and set back to the
# Liberty limit after. Only the standard cells' pins are taken: a lane's and
# a register file's pins keep their own Liberty limits, which the lowered
# design limit would replace in this reading (the lanes' test_mode pins,
# 342 to 624 ps on run 29's routed top, are within theirs).
set eco_slew_limit 320.0
set eco_slew_margin 40.0
proc ::top_slew_violators {} {
  set_max_transition [expr {$::eco_slew_limit - $::eco_slew_margin}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_max_transition $::eco_slew_limit [current_design]
  set pins {}
  set unparsed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      stop_on [expr {abs($limit - ($::eco_slew_limit - $::eco_slew_margin)) > 0.5}] \
        "slew list read at a limit of $limit, not [expr {$::eco_slew_limit - $::eco_slew_margin}]"
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      incr unparsed
    }
  }
  stop_on [expr {$unparsed > 0}] "$unparsed slew lines not parsed"
  puts "eco_top: loads within $::eco_slew_margin ps of the $::eco_slew_limit ps slew limit: [llength [lsort -unique $pins]]"
  return [lsort -unique $pins]
}

# CORE CLOCK TRIM
# The tree step places the lanes against the top on the placement estimate of
# the clock nets. Once routed, run 29's top tree came 22 to 30 ps earlier
# than that estimate after its controller, and the lanes' pins did not move,
# so the lanes' latest sinks bound against the top's earliest register at
# 125.4 ps, with the other pairing at 69.3 ps (runs/11). Here, on the routed
# database with its extracted parasitics and before the hold repair, the
# tree step's pairings are read again (clock_pairs.tcl): a pad goes ahead of
# the top's controller where the lanes come late, the master that leaves the
# least worst pairing over the lanes (or none), and each buffer of the lane
# branch takes the size that leaves the least worst pairing of its lanes.
# New and resized cells are placed and routed with the rest of the ECO; a new
# net has no extracted parasitics until then and is timed on its pins' load.
proc level_changes_wanted {} {
  return 1
}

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

proc trim_report {label lanes} {
  global top_low top_high top_early_low
  update_top_range
  puts [format "eco_top: trim %s: top registers %.1f to %.1f ps late, earliest early %.1f ps" \
    $label $top_low $top_high $top_early_low]
  foreach lane $lanes {
    lassign [lane_pairs $lane] top_lane lane_top
    puts [format "eco_top: trim %s: %s pin %.1f ps late, %.1f ps early; top against lane %.1f ps, lane against top %.1f ps (no credit)" \
      $label $lane [pin_arrival $lane max] [pin_arrival $lane min] $top_lane $lane_top]
  }
}

proc level_changes {} {
  global balance_corner pad_masters size_masters
  set block [ord::get_db_block]
  set balance_corner SS
  uplevel #0 [list source [file join $::eco_top_dir clock_pairs.tcl]]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcs_lane"} {
      lappend lanes [$inst getName]
    }
  }
  set lanes [lsort $lanes]
  stop_on [expr {[llength $lanes] != 8}] "[llength $lanes] lanes, not 8"
  trim_report before $lanes

  # The controller's clock inputs: from the shared trunk, past the branch and
  # any pad that the tree step put ahead of the controller.
  set trunk [$block findInst core_trunk_1]
  stop_on [expr {$trunk eq "NULL"}] "no core_trunk_1"
  set net [[$trunk findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match lane_clkbuf_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match lane_padbuf_* [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      continue
    }
    break
  }
  stop_on [expr {[llength $loads] == 0}] "no controller clock input on [$net getName]"
  puts "eco_top: trim: controller clock inputs [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] on [$net getName]"

  # The top's latest registers sit on a few leaves that drive them 10 to
  # 20 ps later than the rest (run 29's routed tree: u_port0.u_merge's
  # wait_count_q at 412.5 ps on two BUFx8 leaves, the top's 99.5th
  # percentile at 398.1 ps). The leaf of the latest register takes the
  # larger master that brings the latest arrival in most, while that gains
  # 1 ps or more. On run 29's routed tree none did (the delay of those leaves
  # lies in their output wires), so this step is expected to change little.
  global top_high
  set leaf_masters {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set sized {}
  while {[llength $sized] < 16} {
    set arrivals [top_arrivals]
    set latest ""
    set latest_time -1e9
    dict for {name time} $arrivals {
      if {$time > $latest_time} {
        set latest $name
        set latest_time $time
      }
    }
    set leaf NULL
    foreach iterm [[[sta::sta_to_db_pin $::top_pin_objects($latest)] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || ![string match clkbuf_* [$leaf getName]] || [$leaf getName] in $sized} {
      break
    }
    set kept [[$leaf getMaster] getName]
    set best $kept
    set best_high $latest_time
    foreach master $leaf_masters {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      update_top_range
      if {$top_high < $best_high - 1.0} {
        set best $master
        set best_high $top_high
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
    if {$best eq $kept} {
      puts [format "eco_top: trim: leaf %s of the latest top register (%s, %.1f ps) kept as %s" \
        [$leaf getName] $latest $latest_time $kept]
      break
    }
    lappend sized [$leaf getName]
    puts [format "eco_top: trim: leaf %s %s (was %s), latest top register %.1f ps, was %.1f ps (%s)" \
      [$leaf getName] $best $kept $best_high $latest_time $latest]
  }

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

set eco_top_dir [file dirname [info script]]

trace add execution proc leave {apply {{command code result op} {
  if {[lindex $command 1] eq "split_slow_nets" && [info procs ::top_split_slow_nets] ne ""} {
    rename ::split_slow_nets {}
    rename ::top_split_slow_nets ::split_slow_nets
    puts "eco_top: split_slow_nets replaced by the top's version"
  }
  if {[lindex $command 1] eq "slew_violators" && [info procs ::top_slew_violators] ne ""} {
    rename ::slew_violators {}
    rename ::top_slew_violators ::slew_violators
    puts "eco_top: slew_violators replaced by the top's version"
  }
}}}

source [file dirname [info script]]/eco.tcl
