# CORNERS
# The stages after placement time every corner they repair in one session.
proc load_corners {stage corners} {
  global build_dir lib_dir level lane_dir
  read_physical
  define_corners {*}$corners
  set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach {group date} $dates {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {$level eq "pcs_top"} {
      read_liberty -corner $corner $lane_dir/pcs_lane_$corner.lib
    }
  }
  read_db $build_dir/$stage.odb
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}

# REPORTS
# Worst and total slack of setup and hold at each corner, over all path groups.
proc report_corners {prefix corners} {
  set lines [list [format "%-6s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]]
  foreach corner $corners {
    foreach check {max min} {
      set worst [worst_slack $corner $check]
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -scenes $corner -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-6s %-6s %10s %12.1f %8d" $corner $name [format_slack $worst] $total $failing]
    }
  }
  set table [open ${prefix}_corners.rpt w]
  puts $table [join $lines \n]
  close $table
  puts [join $lines \n]

  set report ${prefix}_timing.rpt
  set channel [open $report w]
  close $channel
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -group_path_count 3 >> $report
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -group_path_count 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Insertion delay and skew of each functional clock at its registers, macros
# left out, per corner. The spread is the latest minus the earliest arrival.
proc report_clock_tree {prefix corners} {
  set lines [list [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps spread_ps]]
  foreach clock {rx_clk core_clk ring_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
      set values {}
      dict for {pin by_corner} $pins {
        if {[dict exists $by_corner $corner]} {
          lappend values [sta::time_sta_ui [dict get $by_corner $corner]]
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  set table [open ${prefix}_clocks.rpt w]
  puts $table [join $lines \n]
  close $table
  puts [join $lines \n]

  set report ${prefix}_clock_tree.rpt
  set channel [open $report w]
  close $channel
  foreach corner $corners {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_skew -hold -scenes $corner >> $report
  }
}

# The worst path of every group, so the least of them.
proc worst_slack {corner check} {
  set worst NaN
  foreach end [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "NaN" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
