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

# The ECO's routing stopped in its third pass on DRT-1231 at the same scan
# enable pin three times (run 24). The net of the pin named in that error
# loses its wires too, and the routing starts again. Run 27's ECO routing
# ended its 64 passes with 465 markers, unchanged from the fifth pass on, so
# the signal nets named in the remaining markers lose their wires and are
# routed again in the same way.
rename detailed_route ::drt_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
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

source [file dirname [info script]]/eco.tcl
