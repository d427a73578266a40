# Run 26 probe: static drop of the top at the bumps, with the sign-off check's
# model (kit resistances, M8 and M9 as M7, feed points of
# signoff/pcs_top.sources.toml on M9), and the share of each layer at the
# worst instance. Run from the repository root:
#   DB=build/pcs_top/4_place.odb OUT_DIR=<dir> \
#     openroad -exit -no_init -threads 4 runs/probes/ir_top_psm.tcl
# SOURCES, MACRO_MW, LANE_MW, CELLS_MW and NETS override the defaults below.
# A layer's share is what the drop loses when that layer and every layer above
# it are made nearly ideal, one layer at a time from M9 down.
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef build/pcs_lane/pcs_lane.lef
read_db $::env(DB)

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set out_dir [setting OUT_DIR .]
set sources_file [setting SOURCES signoff/pcs_top.sources.toml]
# Sign-off adds 2 mW to each register file's Liberty power. The kit's model
# charges 1.345 pJ for each edge of rclk and wclk, which is 5.5 mW with both
# on core_clk, and 0.13 mW of leakage.
set macro_mw [setting MACRO_MW 7.68]
set lane_mw [setting LANE_MW 8.3765]   ;# the lane's own sign-off run
set cells_mw [setting CELLS_MW 27.07]  ;# whole block full load less eight lanes
set supply 0.63

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# Buffers added by placement repair are not on the supply nets yet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# RESISTANCES
# Ohms a square and a cut. The kit gives M8, M9 and V8 no figure in its LEF.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# INSTANCE POWER
# Top cells draw one power density over their area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set density [expr {$cells_mw * 1e-3 / $cell_area}]
set scene [sta::cmd_scene]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    pcs_lane { set watts [expr {$lane_mw * 1e-3}] }
    fakeregfile_128x64 { set watts [expr {$macro_mw * 1e-3}] }
    default {
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set watts [expr {$density * [$master getWidth] * [$master getHeight]}]
    }
  }
  psm::set_inst_power $inst $scene $watts
  set total [expr {$total + $watts}]
}
puts "ir_top_psm: [format %.1f [expr {$total * 1e3}]] mW in all"

# FEED POINTS
# Each point becomes a square of its strap's width on M9, the net's only pin.
set channel [open $sources_file]
set sources_text [read $channel]
close $channel
set m9 [$tech findLayer M9]

proc feed_net {net_name} {
  global block dbu m9 sources_text
  set net [$block findNet $net_name]
  if {![regexp -line "^sources\\.$net_name = (.*)$" $sources_text -> points]} {
    error "no sources.$net_name in the sources file"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set side [expr {min($x1 - $x0, $y1 - $y0)}]
      set left [expr {min(max($x - $side / 2, $x0), $x1 - $side)}]
      set bottom [expr {min(max($y - $side / 2, $y0), $y1 - $side)}]
      odb::dbBox_create $pin $m9 $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
      incr count
      break
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir_top_psm: $net_name fed at $count points"
  if {$count == 0} {
    error "no feed point of $net_name lies on its M9 straps"
  }
}

# Worst instance of a voltage file: name, x, y and drop in volts.
proc worst {file net_name} {
  global supply
  set channel [open $file]
  gets $channel
  set found {"" 0 0 -1.0}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name - - x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > [lindex $found 3]} {
      set found [list $name $x $y $drop]
    }
  }
  close $channel
  return $found
}

proc analyze {net_name file} {
  psm::clear_solvers
  analyze_power_grid -net $net_name -voltage_file $file
}

# DROP AND LAYER SHARES
set layers {M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4}
foreach net_name [setting NETS {VDD VSS}] {
  feed_net $net_name
  dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
  }
  set file $out_dir/$net_name.voltage.csv
  analyze $net_name $file
  lassign [worst $file $net_name] name x y drop
  puts [format "ir_top_psm: %s %.2f %% (%.1f mV) at %s (%s, %s)" $net_name \
    [expr {100 * $drop / $supply}] [expr {1e3 * $drop}] $name $x $y]

  set before $drop
  foreach layer $layers {
    [$tech findLayer $layer] setResistance [expr {[dict get $ohms $layer] * 1e-4}]
    analyze $net_name $out_dir/$net_name.ideal_$layer.csv
    set channel [open $out_dir/$net_name.ideal_$layer.csv]
    set after $before
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] row_name - - - - volts
      if {$row_name eq $name} {
        set after [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
      }
    }
    close $channel
    puts [format "ir_top_psm: %s %-3s %5.2f mV %3.0f %%" $net_name $layer \
      [expr {1e3 * ($before - $after)}] [expr {100 * ($before - $after) / $drop}]]
    set before $after
  }
}
