source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

# HOLD ECO ON THE ROUTED DATABASE
# The routed database is extracted and timed at each corner; where hold is
# missed, hold buffers go in, only the new and resized cells move, the global
# route is brought up to date for the nets whose pins changed or moved, and
# the signal nets are routed again from the guides. A level without misses
# keeps its routing as it is.
set corners {SS TT FF}
load_corners 6_2_route $corners
set ::clock_tree_built 1
read_constraints
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Parasitics of the routed database, from a session of its own.
set ::env(EXTRACT_STAGE) 6_2_route
exec openroad -exit -no_init -threads 8 [file dirname [info script]]/extract.tcl > $build_dir/6_3_eco_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_2_route.spef
}
report_corners $build_dir/6_3_eco_before $corners

# The level's margin; ECO_HOLD_MARGIN overrides it for a trial.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set misses 0
foreach corner $corners {
  if {[worst_slack $corner min] < $hold_margin} {
    incr misses
  }
}

# SLEW
# Loads over the slew limit on the extracted parasitics. A long net that the
# placement estimate passed can miss it (run 26: 11 loads of one 53-load net
# at FF, 331 ps against 320 ps).
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# A net over the slew limit gets a buffer ahead of the half of its loads that
# lie farthest from its driver, placed at their centre.
proc split_slow_nets {pins} {
  set block [ord::get_db_block]
  set count 0
  set names {}
  foreach pin $pins {
    set found [get_pins -quiet $pin]
    stop_on [expr {[llength $found] != 1}] "slew miss at $pin, which names [llength $found] pins"
    lappend names [get_full_name [get_nets -of_objects $found]]
  }
  set names [lsort -unique $names]
  foreach name $names {
    set net [$block findNet $name]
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
    set centre [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]]
    incr count
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $name \
      -load_pins [get_pins [lmap load $far {lindex $load 2}]] -location $centre \
      -buffer_name slew_split_$count -net_name slew_split_net_$count
    puts "eco: $name split, [llength $far] of [llength $ranked] loads behind a buffer at $centre"
  }
}

set slow_pins [slew_violators]
puts "eco: [llength $slow_pins] loads over the slew limit"

# ROUTING FROM THE GUIDES
# Incremental routing of an ECO does not converge here. The top stopped on
# DRT-1231 at a scan enable pin in runs 24, 27 and 28, and run 33's lane at
# u_rx.u_bit_window.history_q[63]/SE in the first pass, while the same
# placements routed from their guides reached no marker. So every signal
# net loses its wires and is routed again from the guides, which the ECO's
# incremental global route has brought up to date. Should DRT-1231 or
# markers remain, the nets named lose their wires once more and the routing
# repeats, up to six rounds.
rename detailed_route ::drt_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed routed signal nets destroyed, routing from the guides"
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {::drt_detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    set nets {}
    if {$failed} {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        error $message
      }
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      lappend nets [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: DRT-1231 at $pin"
    } elseif {[file exists $report]} {
      set channel [open $report]
      foreach name [lsort -unique [regexp -all -inline {net:[^\s]+} [read $channel]]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      close $channel
    }
    if {$failed && $attempt == 6} {
      error "eco: routing stopped on DRT-1231 six times"
    }
    if {[llength $nets] == 0 || $attempt == 6} {
      return
    }
    puts "eco: wires of [llength $nets] nets destroyed, routing again (attempt $attempt)"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Pins of each net and place of each instance, before the edit.
proc snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [list $nets $insts]
}

# A level may make changes of its own once the incremental global route has
# started, ahead of the hold repair (the top trims its core clock against the
# lanes, eco_top.tcl); level_changes_wanted says whether it has any.
if {[info procs level_changes] eq ""} {
  proc level_changes_wanted {} {
    return 0
  }
  proc level_changes {} {}
}

if {$misses == 0 && [llength $slow_pins] == 0 && ![level_changes_wanted]} {
  puts "eco: no hold miss below $hold_margin ps and no slew miss at any corner, routing kept"
  save_stage 6_route
  write_def $build_dir/6_route.def
} else {
  remove_fillers
  # Unchanged cells stay where they are; only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  lassign [snapshot $block] nets_before insts_before

  global_route -start_incremental
  split_slow_nets $slow_pins
  level_changes
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 3] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or whose cells moved, lose their wires.
  lassign [snapshot $block] nets_after insts_after
  set moved {}
  dict for {name place} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $place} {
      lappend moved $name
    }
  }
  set touched [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength $moved] cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -congestion_report_file $build_dir/6_3_eco_congestion.rpt

  detailed_route -output_drc $build_dir/6_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set markers 0
  if {[file exists $build_dir/6_3_eco_drc.rpt]} {
    set channel [open $build_dir/6_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "eco: $markers router violations"

  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  if {[catch {check_placement -verbose} message]} {
    puts $message
    stop_on 1 "placement is not legal after the ECO"
  }
  global_connect

  save_stage 6_route
  write_def $build_dir/6_route.def
  stop_on [expr {$markers > 0}] "$markers router violations remain after the ECO, see $build_dir/6_3_eco_drc.rpt"
}
