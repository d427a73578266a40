source [file join [file dirname [info script]] sta_session.tcl]

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return ""
  }
  get_property $clock name
}

proc data_arrivals {pin clock} {
  set late {}
  set early {}
  foreach transition {rise fall} {
    set value [arrival $pin $transition max $clock data]
    if {$value ne ""} {
      lappend late $value
    }
    set value [arrival $pin $transition min $clock data]
    if {$value ne ""} {
      lappend early $value
    }
  }
  if {![llength $late] || ![llength $early]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no clock pin"
}

run_checked gray_buses {
  suppress_msg 1212 198 1010
  set corner SS
  read_libraries $corner
  set top [read_design]
  read_parasitics $top [setting SPEF_LANE] [setting SPEF_TOP]
  set ::clock_tree_built 1
  read_sdc [need_file [setting SDC_DIR flow/constraints]/${top}_func.sdc]
  set ::sta_crpr_enabled 1
  sta::worst_slack_cmd max
  puts "gray_buses: $top at $corner, func mode, [setting NETLIST_LANE] [setting NETLIST_TOP]"

  # BUSES
  # Every first synchronizer stage whose data is launched by a pointer
  # register of another clock is one bit of a pointer bus.
  set lanes [expr {$top eq "pcs_lane" ? "pcs_lane" : [lane_instances]}]
  if {$top eq "pcs_top"} {
    verdict [expr {[llength $lanes] == 8}] "pcs_top has [llength $lanes] lane instances (8)"
  }
  foreach lane $lanes {
    set bus_names($lane) {}
  }
  foreach pin [get_pins -hierarchical *stage1_q*/D] {
    set name [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay max -unconstrained]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set start_instance [get_cells -of_objects $start]
    if {![string match *pointer* [get_full_name $start_instance]] || $launch eq "" || $launch eq $capture} {
      continue
    }
    set lane [expr {$top eq "pcs_lane" ? "pcs_lane" : [lindex [split $name /] 0]}]
    regsub {\[[0-9]+\][^/]*/D$} $name {} bus
    if {$bus ni $bus_names($lane)} {
      lappend bus_names($lane) $bus
    }
    lappend bits($bus) [list $pin [clock_pin $start_instance] $launch $capture]
  }

  # SPREAD AND DELAY
  # Spread is the largest late arrival of one bit less the early arrival of
  # another, both from the launch clock's source edge, less the common-path
  # credit of their launch registers' clock paths. Delay runs
  # from the launch register's clock pin to the D pin on the late path, as
  # set_max_delay -ignore_clock_latency counts it.
  set bus_count 0
  foreach lane $lanes {
    set count [llength $bus_names($lane)]
    verdict [expr {$count >= 2}] "$lane has $count pointer buses (at least 2)"
    foreach bus [lsort $bus_names($lane)] {
      set late {}
      set early {}
      set trees {}
      set delays {}
      foreach bit $bits($bus) {
        lassign $bit pin launch_pin launch capture
        lassign [data_arrivals $pin $launch] data_late data_early
        set edge [active_edge $launch_pin]
        set clock_late [arrival $launch_pin $edge max $launch]
        if {$clock_late eq ""} {
          error "no arrival of $launch at [get_full_name $launch_pin]"
        }
        lappend late $data_late
        lappend early $data_early
        lappend trees [tree_path $launch_pin $edge $launch]
        lappend delays [expr {$data_late - $clock_late}]
      }
      set spread 0.0
      set count [llength $late]
      for {set i 0} {$i < $count} {incr i} {
        for {set j 0} {$j < $count} {incr j} {
          if {$i != $j} {
            set credit [credit [lindex $trees $i] [lindex $trees $j] $launch]
            set spread [expr {max($spread, [lindex $late $i] - [lindex $early $j] - $credit)}]
          }
        }
      }
      set delay [tcl::mathfunc::max {*}$delays]
      set label "$bus ([llength $bits($bus)] bits, $launch to $capture)"
      verdict [expr {$spread * 1e12 <= 300.0}] "$label spread [ps $spread] ps (limit 300 ps)"
      verdict [expr {$delay * 1e12 < 970.0}] "$label delay [ps $delay] ps (limit under 970 ps)"
      incr bus_count
    }
  }
  puts "gray_buses: $bus_count buses in [llength $lanes] lanes"
}
