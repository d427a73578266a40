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
  rsz::repair_hold 0.0 [sta::time_ui_sta $keys(-hold_margin)] 0 \
    [expr {$keys(-max_buffer_percent) / 100.0}] 10000 -1 0 [info exists flags(-verbose)]
}

# Incremental routing of the ECO did not converge at the top. Run 24 stopped
# three times on DRT-1231 at one scan enable pin. Runs 27 and 28 met DRT-1231
# at u_port2.u_records1.payload_n_q[41]/SE in the first pass; run 27 then
# stood at 465 markers from its fifth pass to its 64th, and run 28 went from
# 465 to 1,347. The same placement routed from its guides reached no marker
# (run 28's route stage), so every signal net here loses its wires and is
# routed again from the guides, which the ECO's incremental global route has
# brought up to date. Should DRT-1231 or markers remain, the nets named lose
# their wires once more and the routing repeats, up to six rounds.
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
  puts "eco_top: wires of all $destroyed routed signal nets destroyed, routing from the guides"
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
      puts "eco_top: DRT-1231 at $pin"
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
      error "eco_top: routing stopped on DRT-1231 six times"
    }
    if {[llength $nets] == 0 || $attempt == 6} {
      return
    }
    puts "eco_top: wires of [llength $nets] nets destroyed, routing again (attempt $attempt)"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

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

trace add execution proc leave {apply {{command code result op} {
  if {[lindex $command 1] eq "split_slow_nets" && [info procs ::top_split_slow_nets] ne ""} {
    rename ::split_slow_nets {}
    rename ::top_split_slow_nets ::split_slow_nets
    puts "eco_top: split_slow_nets replaced by the top's version"
  }
}}}

source [file dirname [info script]]/eco.tcl
