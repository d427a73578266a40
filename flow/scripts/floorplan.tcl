source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

read_physical
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
read_constraints
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"

set block [ord::get_db_block]

# SCAN FLOPS
# Swapped before sizing, so that the outline counts their area.
swap_scan_flops

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] in $macro_masters} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# PIN PLACEMENT
proc place_port {name layer x y} {
  global pin_layer_vertical
  if {$layer eq $pin_layer_vertical} {
    set size {0.024 0.240}
  } else {
    set size {0.240 0.032}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Pins spread from a start point at a fixed step along one edge.
proc place_row {names edge start step} {
  global pin_layer_vertical pin_layer_horizontal die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      south { place_port $name $pin_layer_vertical $position 0 }
      north { place_port $name $pin_layer_vertical $position $die_height }
      west { place_port $name $pin_layer_horizontal 0 $position }
      east { place_port $name $pin_layer_horizontal $die_width $position }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits $name\[$i\]
  }
  return $bits
}

# Track positions of M5 (vertical) and M6 (horizontal) pins.
proc vertical_track {x} {
  snap $x 0.048 0.012
}

proc horizontal_track {y} {
  snap $y 0.064 0.016
}

# A partial blockage along the pin edge, outside the halo, keeps room for hold buffers.
proc hold_buffer_band {inst pin_edge} {
  global macro_halo hold_band_width hold_band_density
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set y0 [expr {[microns [$box yMin]] - $macro_halo}]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  set y1 [expr {[microns [$box yMax]] + $macro_halo}]
  switch $pin_edge {
    west { set band [list [expr {$x0 - $hold_band_width}] $y0 $x0 $y1] }
    east { set band [list $x1 $y0 [expr {$x1 + $hold_band_width}] $y1] }
    south { set band [list $x0 [expr {$y0 - $hold_band_width}] $x1 $y0] }
    north { set band [list $x0 $y1 $x1 [expr {$y1 + $hold_band_width}]] }
  }
  lassign $band bx0 by0 bx1 by1
  set blockage [odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]]
  $blockage setMaxDensity $hold_band_density
}

if {$level eq "pcs_lane"} {
  # OUTLINE
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set raw_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [snap $raw_width $width_grid]
  set core_height [snap [expr {$raw_width * $aspect_ratio}] $height_grid]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts "floorplan: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2\
    at [expr {100 * $target_utilization}] % = [format %.1f $core_area] um2"
  puts "floorplan: 2:1 core [format %.2f $raw_width] x [format %.2f [expr {2 * $raw_width}]] um,\
    rounded to [format %.3f $core_width] x [format %.2f $core_height] um\
    ($width_grid um columns, $height_grid um row groups), utilization [format %.1f [expr {100 * $utilization}]] %"
  puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
      [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
  source $platform/openRoad/make_tracks.tcl

  # MACROS
  # Back to back at the centre: the west one faces its pins west (MX), the east one east (R180).
  # Both orientations put the read data pins at the north end, toward the core logic.
  stop_on [expr {[llength $macros] != 2}] "expected two register files, found [llength $macros]"
  set west [lindex $macros 0]
  set east [lindex $macros 1]
  foreach inst $macros {
    if {[string match *low* [$inst getName]]} {
      set west $inst
    } elseif {[string match *high* [$inst getName]]} {
      set east $inst
    }
  }
  set macro_width [microns [[$west getMaster] getWidth]]
  set macro_height [microns [[$west getMaster] getHeight]]
  set centre_x [expr {$core_margin_x + [snap [expr {$core_width / 2}] 0.054]}]
  # A row-group step keeps the mirrored pins on M4 tracks.
  set macro_y [expr {$core_margin_y + [snap [expr {($core_height - $macro_height) / 2}] $height_grid]}]
  $west setOrient MX
  $west setLocation [dbu [expr {$centre_x - $macro_width}]] [dbu $macro_y]
  $east setOrient R180
  $east setLocation [dbu $centre_x] [dbu $macro_y]
  foreach inst $macros {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] [$inst getOrient] at\
      [format %.3f [microns [[$inst getBBox] xMin]]] [format %.3f [microns [[$inst getBBox] yMin]]]"
  }
  hold_buffer_band $west west
  hold_buffer_band $east east

  # TAPS
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # PINS
  set phy_pins [concat [bus phy_data 16] rx_clk [lrange [bus phy_data 32] 16 end] phy_los rx_rst_n]
  set step [snap [expr {$phy_pin_span * $core_width / ([llength $phy_pins] - 1)}] 0.048]
  set start [vertical_track [expr {$die_width / 2 - $step * ([llength $phy_pins] - 1) / 2.0}]]
  place_row $phy_pins south $start $step

  set north_pins [concat out_valid [bus out_data 128] out_sop out_eop [bus out_dwords 2] out_abort out_marker \
    stat_lock stat_hi_ber stat_idle core_clk core_rst_n ring_clk ring_rst_n scan_clk scan_en test_mode [bus lane_id 3]]
  set step [expr {floor($core_width / [llength $north_pins] / 0.048) * 0.048}]
  set start [vertical_track [expr {$die_width / 2 - $step * ([llength $north_pins] - 1) / 2.0}]]
  place_row $north_pins north $start $step

  # Ring pins face each other at mid-height, scan pins at the centre of each chain's band.
  set ring_in [concat ring_in_valid [bus ring_in_data 16]]
  set ring_out [concat ring_out_valid [bus ring_out_data 16]]
  set start [horizontal_track [expr {$die_height / 2 - $ring_pin_pitch * ([llength $ring_in] - 1) / 2.0}]]
  place_row $ring_in west $start $ring_pin_pitch
  place_row $ring_out east $start $ring_pin_pitch
  for {set k 0} {$k < $scan_pin_rows} {incr k} {
    set y [horizontal_track [expr {$core_margin_y + ($k + 0.5) * $core_height / $scan_pin_rows}]]
    place_port scan_in\[$k\] $pin_layer_horizontal 0 $y
    place_port scan_out\[$k\] $pin_layer_horizontal $die_width $y
  }
} else {
  # OUTLINE
  # The lanes sit in a row on the south edge of the core, the band above them holds the ports.
  set lane_master [[ord::get_db] findMaster pcs_lane]
  set lane_width [microns [$lane_master getWidth]]
  set lane_height [microns [$lane_master getHeight]]
  set row_width [expr {8 * $lane_width + 7 * $channel_width}]
  set die_width [snap_up [expr {$row_width + 2 * $end_width}] $width_grid]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set band_height [expr {($cell_area + $macro_area) / $target_utilization / $core_width}]
  # The staging buffers stand upright above the input registers, so the band
  # also holds their height over that offset, with a row group to spare.
  set buffer_height [microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
  set buffer_band [expr {$buffer_band_offset + $buffer_height + $macro_halo + $height_grid}]
  set band_height [snap_up [expr {max($band_height, $minimum_band, $buffer_band)}] $height_grid]
  set core_height [expr {$lane_height + $band_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  puts "floorplan: lane [format %.3f $lane_width] x [format %.3f $lane_height] um,\
    row of 8 with [format %.2f $channel_width] um channels = [format %.2f $row_width] um"
  puts "floorplan: top cells [format %.1f $cell_area] um2 + buffers [format %.1f $macro_area] um2\
    at [expr {100 * $target_utilization}] % over [format %.2f $core_width] um =\
    [format %.2f [expr {($cell_area + $macro_area) / $target_utilization / $core_width}]] um of band,\
    at least $minimum_band um"
  puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
    band above the lanes [format %.2f $band_height] um"

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
      [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
  source $platform/openRoad/make_tracks.tcl

  # LANES
  set lanes [instances_of pcs_lane]
  stop_on [expr {[llength $lanes] != 8}] "expected eight pcs_lane, found [llength $lanes]"
  # The lanes' M5 and M6 pins lie on the lane's own tracks, so each lane's
  # origin must sit on whole M5 and M6 pitches of the top (0.048 um in x,
  # 0.064 um in y). Off the M6 pitch, the router met every west-edge pin
  # with a jog and shorted it to the lane.
  set lane_x {}
  set lane_y [snap_up $core_margin_y 0.064]
  set row_start [snap [expr {($die_width - $row_width) / 2}] $width_grid]
  foreach inst $lanes {
    regexp {u_lane(\d+)} [$inst getName] -> k
    set x [expr {$row_start + $k * ($lane_width + $channel_width)}]
    stop_on [expr {[dbu $x] % [dbu 0.048] != 0}] "[$inst getName] at x $x is off the M5 pitch"
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $lane_y]
    $inst setPlacementStatus FIRM
    dict set lane_x $k $x
    puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $lane_y]"
  }
  set lane_top [expr {$lane_y + $lane_height}]

  # STAGING BUFFERS
  # Upright and back to back over the middle of their port's two lanes: the
  # west one faces its pins west (MX), the east one east (R180). Both put the
  # read data pins at the north end, toward the output registers. Each pin is
  # a single M4 square on the edge, reached along M4 from outside. Laid on
  # their side, the pins stood in one row along M4 and the router found no
  # access point (DRT-0073).
  set buffers [instances_of fakeregfile_128x64]
  stop_on [expr {[llength $buffers] != 8}] "expected eight fakeregfile_128x64, found [llength $buffers]"
  set by_port [dict create]
  foreach inst $buffers {
    regexp {u_port(\d+)} [$inst getName] -> p
    dict lappend by_port $p $inst
  }
  set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
  set buffer_y [expr {$core_margin_y + [snap [expr {$lane_height + $buffer_band_offset}] $height_grid]}]

  # The pins must stand on M4 tracks, so the row of buffers moves up until
  # the first pin of the first one does; the others share its phase.
  set m4_pitch_tracks 0.048
  set m4_offset_tracks 0.012
  set probe [lindex $buffers 0]
  $probe setOrient MX
  $probe setLocation 0 [dbu $buffer_y]
  set pin [[$probe findITerm {rdata_out[0]}] getBBox]
  set phase [expr {fmod([microns [expr {([$pin yMin] + [$pin yMax]) / 2}]] - $m4_offset_tracks, $m4_pitch_tracks)}]
  set buffer_y [expr {$buffer_y + ($phase > 1e-6 ? $m4_pitch_tracks - $phase : 0)}]

  foreach p [lsort [dict keys $by_port]] {
    set left [dict get $lane_x [expr {2 * $p}]]
    set right [expr {[dict get $lane_x [expr {2 * $p + 1}]] + $lane_width}]
    set centre [snap [expr {($left + $right) / 2}] 0.054]
    foreach inst [dict get $by_port $p] {
      if {[string match *low* [$inst getName]]} {
        $inst setOrient MX
        $inst setLocation [dbu [expr {$centre - $buffer_width}]] [dbu $buffer_y]
        set side west
      } else {
        $inst setOrient R180
        $inst setLocation [dbu $centre] [dbu $buffer_y]
        set side east
      }
      $inst setPlacementStatus FIRM
      hold_buffer_band $inst $side
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set offset [expr {([$box yMin] + [$box yMax]) / 2 - [dbu $m4_offset_tracks]}]
        stop_on [expr {$offset % [dbu $m4_pitch_tracks] != 0}] \
          "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
      puts "floorplan: [$inst getName] [$inst getOrient] at\
        [format %.3f [microns [[$inst getBBox] xMin]]] [format %.3f $buffer_y]"
    }
  }
  set core_top [expr {$core_margin_y + $core_height}]
  stop_on [expr {$buffer_y + $buffer_height + $macro_halo > $core_top}] "staging buffers overrun the core"

  # TAPS
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # PINS
  # Each PHY pin stands under the lane pin that it drives.
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(phy\d|rx_clk\d|rx_rst\d)} $name]} {
      continue
    }
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "pcs_lane"} {
        set target $iterm
      }
    }
    stop_on [expr {$target eq ""}] "$name reaches no lane"
    set box [$target getBBox]
    place_port $name $pin_layer_vertical [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0
  }

  # Switch ports above their two lanes, west to east.
  for {set p 0} {$p < 4} {incr p} {
    set names [concat sw${p}_valid [bus sw${p}_data 128] sw${p}_sop sw${p}_eop [bus sw${p}_dwords 2] sw${p}_ready]
    set left [dict get $lane_x [expr {2 * $p}]]
    set right [expr {[dict get $lane_x [expr {2 * $p + 1}]] + $lane_width}]
    set step [expr {floor(($right - $left) / [llength $names] / 0.048) * 0.048}]
    set start [vertical_track [expr {($left + $right) / 2 - $step * ([llength $names] - 1) / 2.0}]]
    place_row $names north $start $step
  }
  place_row {core_clk core_rst_n} north [vertical_track [expr {$die_width / 2}]] 0.48

  # Host port and test controls on the west edge, above the lanes.
  set west_pins [concat ring_clk ring_rst_n scan_clk scan_en test_mode \
    reg_req_valid reg_req_ready reg_req_write [bus reg_req_addr 16] [bus reg_req_wdata 32] \
    reg_rsp_valid [bus reg_rsp_rdata 32] reg_rsp_error]
  set step [expr {floor(($die_height - $lane_top - 2) / [llength $west_pins] / 0.064) * 0.064}]
  place_row $west_pins west [horizontal_track [expr {$lane_top + 1}]] $step

  # Scan ports at the heights of the lanes' own scan pins.
  foreach {port lane_pin side} {scan_in scan_in west scan_out scan_out east} {
    for {set k 0} {$k < 8} {incr k} {
      set mterm [$lane_master findMTerm $lane_pin\[$k\]]
      set y [expr {$lane_y + [microns [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]]}]
      place_row [list $port\[$k\]] $side $y 0
    }
  }
}

# CHECKS
foreach inst $macros {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  stop_on [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}] "[$inst getName] lies outside the core"
}
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
stop_on [expr {[llength $unplaced] > 0}] "pins left unplaced: $unplaced"

report_utilization $build_dir/2_floorplan_utilization.rpt
save_stage 2_floorplan
