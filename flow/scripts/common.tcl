# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lane_dir [file dirname $build_dir]/pcs_lane
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count 8
source $platform/liberty_suppressions.tcl
suppress_message PPL 70

source [file dirname [info script]]/../$level.cfg.tcl

# LIBRARIES
proc read_libraries {corner} {
  global lib_dir level lane_dir
  set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $dates {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The kit ships one view of each register file, used at every corner.
  foreach macro $::macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  if {$level eq "pcs_top"} {
    read_liberty $lane_dir/pcs_lane_$corner.lib
  }
}

proc read_physical {} {
  global lef_dir level lane_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  if {$level eq "pcs_top"} {
    read_lef $lane_dir/pcs_lane.lef
  }
}

# Every session starts from the last stage's database.
proc load_stage {stage} {
  global build_dir corner
  read_physical
  read_libraries $corner
  read_db $build_dir/$stage.odb
  read_constraints
}

proc read_constraints {} {
  global platform
  read_sdc_checked $::env(SDC)
  source $platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the drop analysis; these
  # are the extraction rules' values.
  if {$::level eq "pcs_top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
  }
}

# Each pattern of an SDC query that matches nothing is recorded, so that the
# stage can stop on it.
proc read_sdc_checked {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [uplevel 1 ::strict_QUERY $args]
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {[llength [uplevel 1 ::strict_QUERY -quiet {*}$flags [list $pattern]]] == 0} {
            lappend ::sdc_misses "QUERY $pattern"
          }
        }
      }
      return $result
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    error $message
  }
  foreach miss $::sdc_misses {
    puts "SDC: no match for $miss"
  }
}

proc instances_of {master_name} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result $inst
    }
  }
  return [lsort -command compare_names $result]
}

# Bus bits are escaped in netlists written with split ports.
proc find_port {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "port $name is missing"
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value pitch {offset 0}} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  set channel [open $file w]
  puts $channel [format "core area      %10.1f um2" $core_area]
  puts $channel [format "cells          %10d" $count]
  puts $channel [format "cell area      %10.1f um2" $cells]
  puts $channel [format "macro area     %10.1f um2" $macros]
  puts $channel [format "utilization    %10.1f %%" $utilization]
  close $channel
  puts [format "utilization %.1f %% (%d cells, %.1f um2 cells, %.1f um2 macros, %.1f um2 core)" \
    $utilization $count $cells $macros $core_area]
}

# Worst and total slack for each clock, then the worst paths in full.
proc report_timing_summary {prefix} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  set lines [list [format "%-12s %-6s %10s %12s %8s" group check wns_ps tns_ps failing]]
  # Paths bounded by set_max_delay form a group of their own.
  foreach group [concat [lsort $clocks] [list "path delay" asynchronous]] {
    foreach check {max min} {
      set worst NaN
      if {[catch {find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1} ends]} {
        continue
      }
      foreach end $ends {
        set worst [get_property $end slack]
      }
      set total 0.0
      set failing 0
      set ends [find_timing_paths -path_group [list $group] -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach end $ends {
        set slack [get_property $end slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      if {$worst ne "NaN"} {
        lappend lines [format "%-12s %-6s %10s %12.1f %8d" [string map {" " _} $group] $name [format_slack $worst] $total $failing]
      }
    }
  }
  # Bounds set by set_max_delay may fall outside the clock groups, so the whole design is listed too.
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-12s %-6s %10s %12.1f %8s" all $name \
      [format_slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] -]
  }
  set table [open ${prefix}_slack.rpt w]
  puts $table [join $lines \n]
  close $table
  puts [join $lines \n]

  set report ${prefix}_timing.rpt
  report_tns > $report
  report_wns >> $report
  foreach group [concat [lsort $clocks] [list "path delay"]] {
    report_checks -path_group [list $group] -path_delay max -fields {slew cap fanout} >> $report
    report_checks -path_group [list $group] -path_delay min >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc format_slack {slack} {
  if {[string is double -strict $slack] && $slack eq $slack} {
    return [format %.1f $slack]
  }
  return "-"
}

# The picture is drawn off screen, without a display. Cells vanish below one pixel a
# row, and at the top the supply straps would hide them.
proc save_picture {file} {
  global level
  set ::env(QT_QPA_PLATFORM) offscreen
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {min([microns [$die dx]] / 1200.0, 0.135)}]
  if {$level eq "pcs_top"} {
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
  } else {
    save_image -resolution $resolution $file
  }
}

proc stop_on {condition message} {
  if {$condition} {
    puts "ERROR: $message"
    exit 1
  }
}

# Arrival of a clock's rising edge at a pin, late (max) or early (min), from
# its propagated paths, in seconds, at one corner or at any; empty where the
# clock does not reach. A pin's arrival property is the latest of every clock
# that reaches it, scan_clk too, so the clock's own paths are read.
proc clock_arrival_at {pin clock {corner ""} {side max}} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
          && $name eq $clock && ($corner eq "" || $scene eq $corner)} {
        lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      }
    }
    $paths finish
  }
  expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}
}
