# SETTINGS
# Paths come from the environment, since sta and openroad take no script
# arguments. NETLIST_TOP and SPEF_TOP are left empty for the lane alone.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set work_dir [setting CHECK_DIR build/own]
file mkdir $work_dir

# VERDICT
set failures 0

proc verdict {ok line} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $line]
  if {!$ok} {
    incr failures
  }
}

proc finish {name} {
  global failures
  if {$failures} {
    puts "$name: FAIL ($failures items)"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# Any error in the body fails the script instead of leaving it without a verdict.
proc run_checked {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL [join [lrange [split $message \n] 0 4] \n]"
    puts "$name: FAIL (did not complete)"
    exit 1
  }
  finish $name
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing file '$path'"
  }
  return $path
}

# LIBRARIES
# The kit's clock gates give the CLK to GCLK arc a 'when' condition, which the
# timer takes as a disabled arc once ENA or SE is constant, so registers behind
# a gate would lose their clock. Sessions read a copy without it on the timing
# arcs; the internal power keeps its conditions.
proc read_libraries {corner} {
  global kit work_dir
  set lib_dir $kit/lib/NLDM
  set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $dates {
      read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open [need_file $lib_dir/$name]]
    set text [read $channel]
    close $channel
    set pattern {(sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\n[^\n]*\n[^\n]*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {[regsub -all $pattern $text {\1} text] == 0} {
      error "no clock gate arc found in $lib_dir/$name"
    }
    set copy $work_dir/$name.[pid]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    file delete $copy
  }

  # The register files have one typical view, used at every corner.
  foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
}

# NETLISTS AND PARASITICS
# The lane alone, or the top with every lane instance read flat from the
# lane's own netlist.
proc read_design {} {
  set lane [need_file [setting NETLIST_LANE]]
  read_verilog $lane
  set top_netlist [setting NETLIST_TOP]
  if {$top_netlist eq ""} {
    link_design pcs_lane
    return pcs_lane
  }
  read_verilog [need_file $top_netlist]
  link_design pcs_top
  return pcs_top
}

proc lane_instances {} {
  lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == pcs_lane" *] {get_full_name $cell}]
}

proc read_spef_file {path args} {
  set channel [open [need_file $path]]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# One lane SPEF serves every instance, read under its path. The word none
# times the netlist without wires, for a look at a placed design, and fails
# the run.
proc read_parasitics {top lane_spef top_spef} {
  if {$lane_spef eq "none"} {
    verdict 0 "no parasitics read, so every figure below leaves out the wires"
    return
  }
  if {$top eq "pcs_lane"} {
    read_spef_file $lane_spef
    check_parasitics
    return
  }
  read_spef_file $top_spef
  foreach instance [lane_instances] {
    read_spef_file $lane_spef -path $instance
  }
  check_parasitics
}

# Every driver with a load must have its wire. Drivers of unloaded nets (the
# tree's dummy loads, unused macro outputs) have none in any extraction.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]]]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    verdict 0 "parasitics miss [llength $missing] loaded nets, driven by [join [lrange $missing 0 2] {, }]"
  } else {
    verdict 1 "parasitics cover every loaded net"
  }
}

# ARRIVALS
# Arrival at a pin relative to the launching clock's source edge, for one side
# (max is late, min is early) and one transition at the pin. With kind clock
# only the clock network's own arrivals count, with data only the rest.
proc arrival {pin transition side clock {kind clock}} {
  global arrivals
  set key [list $pin $transition $side $clock $kind]
  if {[info exists arrivals($key)]} {
    return $arrivals($key)
  }
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock prop\))?} [$path tag] -> name mark network]} {
        continue
      }
      if {$name ne $clock || ($network ne "") != ($kind eq "clock")} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  set value [expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}]
  set arrivals($key) $value
  return $value
}

# Edge on which a register or macro acts, from its clock-to-output or check
# arcs. Clock gates and anything whose output is a clock are no sinks.
proc active_edge {pin} {
  set active ""
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Clock path pins from the source to the sink, on the late path, as objects.
proc tree_path {pin transition clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  set pins {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set pins [lreverse [$path pins]]
      break
    }
  }
  $paths finish
  return $pins
}

# Common-path credit of two sinks: the late minus early arrival at the last
# pin that their clock paths share, taken at the smaller of both transitions.
proc credit {first second clock} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  set values {}
  foreach transition {rise fall} {
    set late [arrival $common $transition max $clock]
    set early [arrival $common $transition min $clock]
    if {$late ne "" && $early ne ""} {
      lappend values [expr {$late - $early}]
    }
  }
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
