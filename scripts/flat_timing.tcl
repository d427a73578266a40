source [file join [file dirname [info script]] sta_session.tcl]

# Worst and total slack of each path group, one line each, judged on the
# worst slack.
proc slack_lines {label} {
  set groups [lsort [lmap clock [all_clocks] {get_property $clock name}]]
  lappend groups "path delay" asynchronous "gated clock"
  foreach group $groups {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {[catch {find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1} ends] || ![llength $ends]} {
        continue
      }
      set worst [get_property [lindex $ends 0] slack]
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_group [list $group] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
      }
      verdict [expr {$worst >= 0}] [format "%s %-12s %-5s WNS %8.1f ps TNS %10.1f ps (%d failing)" \
        $label [string map {" " _} $group] $check $worst $total $failing]
    }
  }
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    verdict [expr {$worst >= 0}] [format "%s %-12s %-5s WNS %8.1f ps" $label all $check $worst]
  }
}

# LANE CROSSINGS
# The lane's own SDC names its ports and its single rx_clk, so read flat its
# crossing bounds are written again here on the top's clocks. Each rx_clk<k>
# reaches only lane k, so the clock pairs match only paths inside the lanes.
proc lane_constraints {mode} {
  set rx_clocks [get_clocks rx_clk*]
  foreach {from to} [list $rx_clocks [get_clocks core_clk] [get_clocks core_clk] $rx_clocks \
      $rx_clocks [get_clocks ring_clk] [get_clocks ring_clk] $rx_clocks] {
    set_max_delay 970 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }

  # As in the lane's shift mode, the capture counters hold each lane
  # controller's functional gate closed while scan_en is high.
  if {$mode eq "shift"} {
    set_disable_timing -from CLK -to GCLK [get_cells -hierarchical {u_rx_clock_ctrl.u_func_gate u_core_clock_ctrl.u_func_gate u_ring_clock_ctrl.u_func_gate}]
  }
}

proc session {mode corner} {
  suppress_msg 1212 198 1010
  read_libraries $corner
  set top [read_design]
  set lane_spef [setting PARASITICS_LANE]
  set top_spef [setting PARASITICS_TOP]
  if {$lane_spef ne "none"} {
    set lane_spef $lane_spef/$corner.spef
    set top_spef $top_spef/$corner.spef
  }
  read_parasitics $top $lane_spef $top_spef
  set ::clock_tree_built 1
  read_sdc [need_file [setting SDC_DIR flow/constraints]/${top}_${mode}.sdc]
  if {$top eq "pcs_top"} {
    lane_constraints $mode
  }

  # A load set after the parasitics is timed wrongly until they are read
  # again, and the SDC sets the port loads.
  if {$lane_spef ne "none"} {
    read_spef_file [expr {$top eq "pcs_top" ? $top_spef : $lane_spef}]
  }
  set ::sta_crpr_enabled 1
  puts "flat_timing: $top $mode $corner, [setting NETLIST_LANE] [setting NETLIST_TOP]"
  slack_lines "$mode $corner"
}

# One session for each mode and corner. Run without FLAT_MODE and FLAT_CORNER, the
# script starts them in turn and gathers their verdicts.
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ne "" && $corner ne ""} {
  run_checked "flat_timing $mode $corner" {session $mode $corner}
}

run_checked flat_timing {
  set timeout [setting SESSION_TIMEOUT 5400]
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec timeout $timeout [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
      set verdict_line "flat_timing $mode $corner: FAIL (no verdict)"
      if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        set verdict_line "flat_timing $mode $corner: FAIL (timed out after $timeout s)"
      }
      foreach line [split $output \n] {
        if {[regexp {^(PASS|FAIL) |^flat_timing: } $line]} {
          puts $line
        } elseif {[regexp {^flat_timing \S+ \S+: } $line]} {
          set verdict_line $line
        }
      }
      verdict [expr {!$status && [string match "*: PASS" $verdict_line]}] "$verdict_line"
    }
  }
}
