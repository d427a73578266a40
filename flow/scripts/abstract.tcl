source [file dirname [info script]]/common.tcl

# The views come from the routed level with its extracted parasitics, so that
# the top balances its tree against the lane's real insertion delay.
# One corner and one mode a session: with several corners loaded, every view
# gets the slow clock-to-output.
# TIMING_VIEW drops the SDC's set_driving_cell, which the model would count
# into every arc. A session that writes the mode's SDC (VIEW_SDC) keeps it.
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]
if {$view_sdc eq ""} {
  set ::env(TIMING_VIEW) 1
}
set ::clock_tree_built 1
file mkdir $view_dir

# LIBRARIES
# The kit's clock gates put a 'when' condition on the CLK to GCLK arc, and the
# timer drops that arc once ENA or SE is constant. The shift SDC holds
# test_mode, so the gates are read from a copy without the condition, or the
# registers behind them would lose scan_clk. Without constants both read the same.
read_physical
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $lib_dir/$name]
  set text [read $channel]
  close $channel
  set pattern {(sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\n[^\n]*\n[^\n]*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  stop_on [expr {[regsub -all $pattern $text {\1} text] == 0}] "no clock gate arc found in $name"
  set copy $view_dir/$name.[pid]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
foreach macro $::macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# The top reads the lane's view of the same mode.
if {$level eq "pcs_top"} {
  set lane_view [expr {$view_mode eq "func" ? "pcs_lane_$corner" : "pcs_lane_${view_mode}_$corner"}]
  read_liberty [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : "$lane_dir/$lane_view.lib"}]
}

read_db $build_dir/6_final.odb
read_constraints
read_spef $build_dir/6_final.spef
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"

if {$view_sdc ne ""} {
  write_sdc -no_timestamp $view_sdc
  exit
}

# CLOCK ARRIVALS
# The earliest and latest late arrival of core_clk at the lane's sinks,
# registers and register files, and the earliest early arrival, with the
# SDC's derates, counted from the clock port, which has no driving cell
# here. The top's tree places the lane pins by them (cts_lanes.tcl). Lockup
# latches are left out, as in the skew of scripts/clock_tree.tcl.
# VIEWS
# The flow SDC gives the functional views, which keep their plain names. The
# shift SDC gives views with scan_clk on every register and the functional
# gates cut.
set view_name [expr {$view_mode eq "func" ? "${level}_$corner" : "${level}_${view_mode}_$corner"}]
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
write_timing_model -library_name $view_name -cell_name $level $view_dir/$view_name.lib

if {$corner eq "SS" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# The pin's transition at the top slows the lane's controller, so the
# figures are given at three input transitions and the top interpolates.
# They come after the views, since the transition changes the timing.
if {[info exists ::env(CLOCK_FILE)]} {
  set channel [open $::env(CLOCK_FILE) w]
  puts $channel "# core_clk arrival at the sinks of $level, $corner, from the clock port"
  puts $channel "# clock input_transition_ps sinks earliest_late_ps latest_late_ps earliest_early_ps"
  foreach transition {0 30 60} {
    set_input_transition $transition [get_ports core_clk]
    # Arrivals exist once the timer has searched.
    sta::worst_slack_cmd max
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      if {[string match *lockup* [get_full_name $pin]]} {
        continue
      }
      set value [clock_arrival_at $pin core_clk "" max]
      set value_early [clock_arrival_at $pin core_clk "" min]
      stop_on [expr {$value eq "" || $value_early eq ""}] "core_clk has no propagated arrival at [get_full_name $pin]"
      lappend late [expr {$value * 1e12}]
      lappend early [expr {$value_early * 1e12}]
    }
    stop_on [expr {[llength $late] < 100}] "only [llength $late] core_clk sinks in $level"
    puts $channel [format "core_clk %d %d %.1f %.1f %.1f" $transition [llength $late] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  }
  close $channel
}
