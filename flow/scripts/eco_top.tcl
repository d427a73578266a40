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
# least worst pairing over the lanes (or none), and the pads there are sized
# for the same objective; the lane branch is left as it is (see below).
# New and resized cells are placed and routed with the rest of the ECO; until
# then a new or changed net is estimated from the placement (outlier_changes
# sets that source), and the rest keep their extracted parasitics.
proc level_changes_wanted {} {
  return 1
}

# The worst pairing over the lanes. A pad ahead of the controller changes the
# transition into the controller and the port gates as well as the delay, so
# the top's registers do not move by the controller's arrival alone; they are
# read again after each change. Only the top's trim_extreme_count latest and
# earliest registers of a full reading are read (trim_extremes), since a
# change ahead of the controller moves all of them alike.
set trim_extreme_count 64
proc trim_extremes {} {
  set rows [top_sink_arrivals]
  set pins {}
  foreach row [concat [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$::trim_extreme_count - 1}]] \
      [lrange [lsort -real -increasing -index 2 $rows] 0 [expr {$::trim_extreme_count - 1}]]] {
    lappend pins [lindex $row 0]
  }
  set ::trim_extreme_pins [lsort -unique $pins]
}

proc trim_worst {lanes} {
  global top_high top_early_low
  set rows [top_sink_arrivals $::trim_extreme_pins]
  set top_high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
  set top_early_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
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

# OUTLYING SINKS OF THE TOP'S TREE
# The two pairings across the levels add up to the top's own spread (its
# latest late arrival less its earliest early one) and the lanes', so the
# balance below cannot bring the skew under half their sum. On run 33's
# routed top, three registers hung alone on branch buffers of the port trees
# (u_port2.u_records1.payload_n_q[120] at 351.0 ps late, 296.5 ps early, on
# clkbuf_5_19__f_u_port2.gated_clk), and four leaves of the ports' merge
# counters sat 90 to 112 um from their parents across the die (leaves 288
# and 289 of port 0, 304 and 305 of port 3: 27 ps of wire and an input slew
# of 86 ps ahead of the leaf, 435.9 ps late), while the rest of the top's
# registers lay between 381 and 420 ps: a spread of 139.4 ps where the body
# gave 98 ps (runs/16). Before the balance, each round here takes the
# latest and the earliest register and tries, on the extracted parasitics:
#
# - for the latest, a repeater that drives its leaf and the sibling leaves
#   within outlier_group_um of it from the parent's net, or from one of the
#   two nets above it in the same gated tree (never above a clock gate),
#   halfway between that net's driver and the leaves, in each of
#   repeater_masters (a larger leaf is tried after, as before);
# - for the earliest, a buffer ahead of the register alone, at the register,
#   or ahead of its whole leaf, in each of delay_masters.
#
# The candidate that leaves the least spread (then the one whose register
# lies nearest the median late arrival) is kept if it gains at least
# outlier_gain ps and the worst setup slack stays at least
# min(its value before, outlier_setup_floor); one refused for setup is not
# tried again. The rounds end when neither end gains. Nets that a change
# touches are estimated from the placement with the tree's wire (M5), the
# rest keep their extracted parasitics; the ECO routes them later.
set outlier_rounds 12
set outlier_gain 0.5
set outlier_group_um 20.0
set outlier_setup_floor 10.0
set repeater_masters {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set outlier_buffers 0
set outlier_refused {}
set outlier_applied {}
set outlier_touched {}
set outlier_removed {}

# The top's registers and register files on core_clk (their clock pins,
# read once), and their late and early arrivals at the balance corner, as
# top_arrivals reads them, in ps. Only the arrivals up to the registers'
# clock pins are brought up to date, which is all that the tree changes
# here need; setup is read in full once a change is chosen.
proc top_sink_pins {} {
  if {![info exists ::top_sink_pins]} {
    set ::top_sink_pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      set name [get_full_name $pin]
      if {![string match u_lane* $name] && ![string match *lockup* $name]} {
        lappend ::top_sink_pins $pin
        set iterm [sta::sta_to_db_pin $pin]
        set ::top_sink_named([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $pin
      }
    }
    stop_on [expr {[llength $::top_sink_pins] == 0}] "core_clk reaches none of the top's registers"
  }
  return $::top_sink_pins
}

proc top_sink_arrivals {{pins all}} {
  global balance_corner
  set rows {}
  if {$pins eq "all"} {
    set pins [top_sink_pins]
  }
  foreach pin $pins {
    get_property $pin arrival_max_rise
    set late [clock_arrival_at $pin core_clk $balance_corner max]
    set early [clock_arrival_at $pin core_clk $balance_corner min]
    if {$late ne "" && $early ne ""} {
      lappend rows [list $pin [expr {$late * 1e12}] [expr {$early * 1e12}]]
    }
  }
  return $rows
}

# The latest late arrival and the earliest early one, each with its pin.
proc top_ends {} {
  set rows [top_sink_arrivals]
  set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  set earliest [lindex [lsort -real -increasing -index 2 $rows] 0]
  list [lindex $latest 1] [lindex $latest 0] [lindex $earliest 2] [lindex $earliest 0]
}

proc top_spread {} {
  lassign [top_ends] late - early -
  expr {$late - $early}
}

# The top's registers whose clock a change at a net can move: every
# register below that net, through buffers, inverters and clock gates.
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[info exists ::top_sink_named($name)]} {
        lappend found $::top_sink_named($name)
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# A candidate's score: the top's spread, and then how far the register it
# moves lies from the median late arrival, so that of two changes that leave
# the same spread (the other end binds) the one nearer the middle is kept.
# Only the registers below the net the change hangs on are read again; the
# others keep the round's reading (baseline, by pin name).
proc candidate_score {pin scope baseline} {
  set rows [dict values [dict merge $baseline [dict create {*}[concat {*}[lmap row [top_sink_arrivals $scope] {
    list [get_full_name [lindex $row 0]] $row
  }]]]]]
  set late [lsort -real -index 1 $rows]
  set early [lsort -real -index 2 $rows]
  set spread [expr {[lindex $late end 1] - [lindex $early 0 2]}]
  set own [clock_arrival_at $pin core_clk $::balance_corner max]
  list [expr {round($spread * 10) / 10.0}] [expr {abs($own * 1e12 - $::outlier_median)}] $spread
}

# The worst setup slack over the corners, in ps. (Reading it for one corner
# with find_timing_paths -scenes left the next net estimate crashing in
# est::computeAverageCutResistance, on run 33's routed top.)
proc setup_worst {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
  expr {$inst ne "NULL" && ([string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]])}
}

# A change that takes a group of leaves off their parent net can leave the
# buffer that drives that net without a load, whether this ECO or the tree
# step placed it; and that buffer's input net then too, one level up. Each
# such buffer or inverter has its input cut with the change, so that a trial
# reads the tree without it, and a kept change removes it with its output net
# (cut_remove). cut_restore gives a trial's cut inputs back. The ECO ends
# with the check of clock_loads.tcl over the whole database.
proc cut_unloaded {net} {
  set cut {}
  while {$net ne "NULL" && [clock_loads_count $net] == 0} {
    set driver [driver_inst $net]
    if {![is_repeater $driver]} {
      break
    }
    set input [$driver findITerm A]
    set upper [$input getNet]
    if {$upper eq "NULL"} {
      break
    }
    $input disconnect
    lappend cut [list $input $upper]
    estimate_nets [list $upper]
    set net $upper
  }
  return $cut
}

proc cut_restore {cut} {
  foreach entry [lreverse $cut] {
    lassign $entry input upper
    $input connect $upper
    estimate_nets [list $upper]
  }
}

proc cut_remove {cut} {
  foreach entry $cut {
    lassign $entry input upper
    set inst [$input getInst]
    set output [[$inst findITerm Y] getNet]
    puts "eco_top: outliers: [$inst getName] ([[$inst getMaster] getName]) left without loads, removed"
    lappend ::outlier_removed [$inst getName]
    lappend ::outlier_touched [$upper getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that a change touches are estimated from the placement with the
# tree's wire (set_wire_rc -clock in outlier_changes); the rest keep their
# extracted parasitics.
proc estimate_nets {nets} {
  foreach net $nets {
    set found [sta::find_net [$net getName]]
    stop_on [expr {$found eq "NULL" || $found eq ""}] "eco_top: net [$net getName] not found by the timer"
    est::estimate_parasitic_net $found
  }
}

# A buffer between a net (input) and some of its loads, which now hang on
# origin, placed at x y (DBU).
proc outlier_buffer {master input loads x y origin} {
  global block
  set name outlier_buf_[incr ::outlier_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
  estimate_nets [lsort -unique [list $input $origin $net]]
  return $buffer
}

# Takes a buffer of outlier_buffer out again: its loads return to origin.
proc outlier_unbuffer {buffer loads origin} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $origin
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_nets [lsort -unique [list $input $origin]]
}

# Candidates for the latest register: each is a list of a label and a
# script that makes the change and one that undoes it.
proc late_candidates {pin} {
  global outlier_group_um repeater_masters
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [driver_inst [$iterm getNet]]
  set candidates {}
  if {![is_tree_buffer $leaf]} {
    return $candidates
  }
  set parent_net [[$leaf findITerm A] getNet]
  lassign [inst_xy $leaf] leaf_x leaf_y
  set group {}
  set sum_x 0
  set sum_y 0
  foreach load [$parent_net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![is_tree_buffer $inst]} {
      continue
    }
    lassign [inst_xy $inst] x y
    if {hypot($x - $leaf_x, $y - $leaf_y) <= [dbu $outlier_group_um]} {
      lappend group $load
      incr sum_x $x
      incr sum_y $y
    }
  }
  set centre_x [expr {$sum_x / double([llength $group])}]
  set centre_y [expr {$sum_y / double([llength $group])}]
  set attach $parent_net
  for {set level 1} {$level <= 3} {incr level} {
    set source [driver_inst $attach]
    if {$source eq "NULL"} {
      break
    }
    lassign [inst_xy $source] x y
    foreach master $repeater_masters {
      lappend candidates [list "repeater $master from [$attach getName] for [llength $group] leaves" \
        [list outlier_buffer $master $attach $group [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}] $parent_net] \
        [list $group $parent_net] $attach]
    }
    # Up the same gated tree only: the next net must be a buffer's input.
    if {![is_tree_buffer $source]} {
      break
    }
    set attach [[$source findITerm A] getNet]
  }
  return $candidates
}

proc early_candidates {pin} {
  global delay_masters
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set leaf [driver_inst $net]
  set candidates {}
  # Two microns to the side of the pin it drives: a net estimate with both
  # pins at one place crashed in est::computeAverageCutResistance on run
  # 33's routed top. The ECO's legalization places it.
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x + [dbu 2.0]}]
  foreach master $delay_masters {
    lappend candidates [list "buffer $master ahead of [[$iterm getInst] getName]" \
      [list outlier_buffer $master $net [list $iterm] $x $y $net] [list [list $iterm] $net] $net]
  }
  if {[is_tree_buffer $leaf]} {
    set input [[$leaf findITerm A] getNet]
    lassign [inst_xy $leaf] x y
    set x [expr {$x - [dbu 2.0]}]
    foreach master $delay_masters {
      lappend candidates [list "buffer $master ahead of leaf [$leaf getName]" \
        [list outlier_buffer $master $input [list [$leaf findITerm A]] $x $y $input] [list [list [$leaf findITerm A]] $input] $input]
    }
  }
  return $candidates
}

proc swap_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Makes a candidate's change and cuts the buffers it leaves without loads;
# returns the cut and the script that undoes the change, for undo_tried.
proc try_candidate {candidate} {
  lassign $candidate label make undo scope
  set made [{*}$make]
  set cut [cut_unloaded [lindex $undo 1]]
  if {[lindex $make 0] eq "outlier_buffer"} {
    return [list $cut [list outlier_unbuffer $made {*}$undo] $made]
  }
  return [list $cut $undo ""]
}

proc undo_tried {tried} {
  lassign $tried cut undo
  cut_restore $cut
  {*}$undo
}

proc outlier_round {side setup_floor} {
  set rows [top_sink_arrivals]
  set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  set earliest [lindex [lsort -real -increasing -index 2 $rows] 0]
  set spread [expr {[lindex $latest 1] - [lindex $earliest 2]}]
  set pin [lindex [expr {$side eq "late" ? $latest : $earliest}] 0]
  set candidates [expr {$side eq "late" ? [late_candidates $pin] : [early_candidates $pin]}]
  set baseline [dict create]
  foreach row $rows {
    dict set baseline [get_full_name [lindex $row 0]] $row
  }
  set scopes [dict create]
  set scored {}
  foreach candidate $candidates {
    set scope [lindex $candidate 3]
    if {![dict exists $scopes [$scope getName]]} {
      dict set scopes [$scope getName] [sinks_below $scope]
    }
    set start [clock milliseconds]
    set tried [try_candidate $candidate]
    set made [clock milliseconds]
    set score [candidate_score $pin [dict get $scopes [$scope getName]] $baseline]
    set timed [clock milliseconds]
    lappend scored [concat $score [list $candidate]]
    undo_tried $tried
    puts [format "eco_top: outliers: %s end, tried %s: spread %.1f ps (%d registers read again; %d + %d + %d ms)" \
      $side [lindex $candidate 0] [lindex $score 2] [llength [dict get $scopes [$scope getName]]] \
      [expr {$made - $start}] [expr {$timed - $made}] [expr {[clock milliseconds] - $timed}]]
  }
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $scored]] {
    lassign $entry - - value candidate
    if {$value > $spread - $::outlier_gain} {
      break
    }
    if {[lindex $candidate 0] in $::outlier_refused} {
      continue
    }
    set tried [try_candidate $candidate]
    set setup [setup_worst]
    if {$setup >= $setup_floor} {
      lassign $tried cut undo buffer
      lappend ::outlier_applied [lindex $candidate 0]
      lappend ::outlier_touched [[lindex $candidate 3] getName] [[lindex $candidate 2 1] getName]
      if {$buffer ne ""} {
        lappend ::outlier_touched [[[$buffer findITerm Y] getNet] getName]
      }
      puts [format "eco_top: outliers: %s end %s: %s, spread %.1f ps (was %.1f), setup %.1f ps" \
        $side [get_full_name $pin] [lindex $candidate 0] $value $spread $setup]
      cut_remove $cut
      return 1
    }
    puts [format "eco_top: outliers: %s end %s: %s refused, setup %.1f ps" \
      $side [get_full_name $pin] [lindex $candidate 0] $setup]
    lappend ::outlier_refused [lindex $candidate 0]
    undo_tried $tried
  }
  return 0
}

proc outlier_changes {} {
  # The estimator's source is set as the hold repair sets it.
  est::set_parasitics_src placement
  set_wire_rc -clock -layer M5
  # The layers a net's pins join by vias. Without them a buffer's new net
  # to one register (a signal net to the estimator until the clock network
  # is traced again) crashed in est::computeAverageCutResistance.
  set tech [[ord::get_db] getTech]
  est::add_signal_layer_cmd [$tech findLayer M2]
  est::add_clk_layer_cmd [$tech findLayer M5]
  set setup [setup_worst]
  set setup_floor [expr {min($setup, $::outlier_setup_floor)}]
  set lates [lsort -real [lmap row [top_sink_arrivals] {lindex $row 1}]]
  set ::outlier_median [lindex $lates [expr {[llength $lates] / 2}]]
  lassign [top_ends] late late_pin early early_pin
  puts [format "eco_top: outliers before: top spread %.1f ps, latest %s %.1f ps, earliest early %s %.1f ps, median late %.1f ps, setup %.1f ps" \
    [expr {$late - $early}] [get_full_name $late_pin] $late [get_full_name $early_pin] $early $::outlier_median $setup]
  for {set round 1} {$round <= $::outlier_rounds} {incr round} {
    set gained [outlier_round late $setup_floor]
    incr gained [outlier_round early $setup_floor]
    if {!$gained} {
      break
    }
  }
  # The nets that candidates touched and gave back keep the estimate of
  # their last trial. So the routed parasitics are read once more, and the
  # nets that the kept changes touch, where they remain, are estimated again
  # (their extracted networks name pins they no longer have).
  if {[llength $::outlier_applied] > 0} {
    foreach corner $::corners {
      read_spef -corner $corner $::build_dir/6_2_route.spef
    }
    set touched {}
    foreach name [lsort -unique $::outlier_touched] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} {
        lappend touched $net
      }
    }
    estimate_nets $touched
  }
  lassign [top_ends] late late_pin early early_pin
  puts [format "eco_top: outliers after: %d changes, %d buffers left without loads removed (%s), top spread %.1f ps, latest %s %.1f ps, earliest early %s %.1f ps, setup %.1f ps" \
    [llength $::outlier_applied] [llength $::outlier_removed] [join $::outlier_removed {, }] [expr {$late - $early}] \
    [get_full_name $late_pin] $late [get_full_name $early_pin] $early [setup_worst]]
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
  outlier_changes

  # The controller's clock inputs: from the shared trunk, past the branch and
  # any pad that the tree step put ahead of the controller.
  set trunk [$block findInst core_trunk_1]
  stop_on [expr {$trunk eq "NULL"}] "no core_trunk_1"
  set net [[$trunk findITerm Y] getNet]
  set pads {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match lane_clkbuf_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match lane_padbuf_* [[[lindex $loads 0] getInst] getName]]} {
      lappend pads [[lindex $loads 0] getInst]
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

  # The pad ahead of the controller (none or one of pad_masters) and the
  # sizes of the pads that the tree step put there are chosen together: for
  # each pad, each of those pads in turn takes the size of size_masters that
  # leaves the least worst pairing. The best of these is kept if it gains
  # 0.5 ps or more on the tree as it stands.
  trim_extremes
  set kept [lmap inst $pads {[$inst getMaster] getName}]
  set start_worst [trim_worst $lanes]
  puts [format "eco_top: trim: as built, worst pairing %.1f ps (pads %s)" $start_worst $kept]
  set best [list $start_worst "" $kept]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set pad ""
  foreach option [concat {{}} $pad_masters] {
    if {$option ne ""} {
      if {$pad eq ""} {
        set pad [pad_buffer $option $net $loads $x $y 0 trim_padbuf]
      } else {
        swap_master $pad $option
      }
    }
    foreach inst $pads master $kept {
      swap_master $inst $master
    }
    set worst [trim_worst $lanes]
    set sizes $kept
    foreach inst $pads index [lsort -integer [lsearch -all $pads *]] {
      set chosen [lindex $sizes $index]
      foreach master $size_masters {
        swap_master $inst $master
        set value [trim_worst $lanes]
        if {$value < $worst - 0.05} {
          set worst $value
          set chosen $master
        }
      }
      swap_master $inst $chosen
      lset sizes $index $chosen
    }
    puts [format "eco_top: trim: pad %s, pads %s, worst pairing %.1f ps" \
      [expr {$option eq "" ? "none" : $option}] $sizes $worst]
    if {$worst < [lindex $best 0] - 0.05} {
      set best [list $worst $option $sizes]
    }
  }
  if {[lindex $best 0] > $start_worst - 0.5} {
    set best [list $start_worst "" $kept]
  }
  lassign $best best_worst option sizes
  if {$option eq ""} {
    if {$pad ne ""} {
      unpad_buffer $pad 0
    }
    puts "eco_top: trim: no pad ahead of the controller"
  } else {
    swap_master $pad $option
    puts "eco_top: trim: pad $option ahead of the controller"
  }
  foreach inst $pads master $sizes was $kept {
    swap_master $inst $master
    puts [format "eco_top: trim: %s %s (was %s)" [$inst getName] $master $was]
  }
  puts [format "eco_top: trim: worst pairing %.1f ps on the top's %d outermost registers" \
    [trim_worst $lanes] [llength $::trim_extreme_pins]]

  # The lane branch keeps its buffers as the tree step sized them. On run
  # 33 the trim sized four of them, and the net from lane_clkbuf_1 to
  # lane_clkbuf_2 and lane_clkbuf_5 (100 um each way), touched by that,
  # took new guides and came out of the ECO's routing with 23% more
  # resistance (3,172 to 3,890 ohm): the pins of lanes 4 to 7 came 14 ps
  # later than the trim had read (196.7 against 182.4 ps for lane 4), which
  # undid its balance (runs/16). Untouched, the branch is routed again from
  # its own guides, and only the pads at the controller, whose nets are
  # short, move the balance.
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

source [file dirname [info script]]/clock_loads.tcl
source [file dirname [info script]]/eco.tcl

# The ECO's end: no cell of a clock tree drives nothing (clock_loads.tcl).
lassign [clock_cells_unloaded [ord::get_db_block]] unloaded dummies
puts "eco_top: [llength $unloaded] clock cells without loads, $dummies dummy loads of the tree"
stop_on [expr {[llength $unloaded] > 0}] "clock cells without loads after the ECO: [join $unloaded {, }]"
