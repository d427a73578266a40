source flow/scripts/common.tcl
source flow/scripts/scan.tcl

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
read_physical
read_db $placed
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc bare {name} {
  string map {\\ {}} $name
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_microns $die] die_x0 die_y0 die_x1 die_y1
lassign [box_microns $core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set fixed_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $fixed_area) / ($core_width * $core_height)}]
if {$level eq "pcs_lane"} {
  set aspect [expr {$core_height / $core_width}]
  verdict outline [expr {abs($aspect - 2.0) < 0.05}] \
    "core [format %.3f $core_width] x [format %.3f $core_height] um, height over width [format %.3f $aspect]"
  verdict utilization [expr {$utilization >= 52.0 && $utilization <= 60.0}] \
    "[format %.1f $utilization] % placed, planned 54 % before repair (52 to 60 allowed)"
} else {
  set lanes [instances_of pcs_lane]
  set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
  verdict outline [expr {$die_y1 - $die_y0 < $die_x1 - $die_x0}] \
    "die [format %.3f [expr {$die_x1 - $die_x0}]] x [format %.3f [expr {$die_y1 - $die_y0}]] um"
  verdict utilization [expr {$utilization <= 70.0}] "[format %.1f $utilization] % with the lanes"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict "macro legal" [expr {$inside && $fixed}] "$name [$inst getOrient] [box_microns $box] [$inst getPlacementStatus]"
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    set overlap [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
    if {$overlap} {
      verdict "macro overlap" 0 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Side of the macro that its signal pins face, and where its read data sits.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach {side distance} [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
      if {$distance <= 0} {
        dict incr sides $side
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc read_data_end {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm rdata_out\[0\]] getBBox]
  expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}
}

set halo_ok 1
set halo_detail {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "pcs_lane"} {
    set facing [expr {$centre < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
    verdict "macro orientation" [expr {$edge eq $facing && [read_data_end $inst] eq "north"}] \
      "[$inst getName] [$inst getOrient]: pins face $edge (logic to the $facing), read data at the [read_data_end $inst] end"
  } else {
    # Upright and back to back over their two lanes, pins facing outward.
    regexp {u_port(\d+)} [$inst getName] -> p
    set left [[[lindex $lanes [expr {2 * $p}]] getBBox] xMin]
    set right [[[lindex $lanes [expr {2 * $p + 1}]] getBBox] xMax]
    set outward [expr {$centre < ($left + $right) / 2 ? "west" : "east"}]
    verdict "macro orientation" [expr {[$box getDY] > [$box getDX] && $edge eq $outward}] \
      "[$inst getName] [$inst getOrient]: [format %.2f [microns [$box getDY]]] um tall, pins face $edge"
    set lane_top [[[lindex $lanes 0] getBBox] yMax]
    verdict "macro band" [expr {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] > $lane_top}] \
      "[$inst getName] above u_lane[expr {2 * $p}] and u_lane[expr {2 * $p + 1}]"
  }

  # Keep-out: no row may enter the halo.
  set reach [dbu $macro_halo]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $reach - 1 && [$row_box xMax] > [$box xMin] - $reach + 1 &&
        [$row_box yMin] < [$box yMax] + $reach - 1 && [$row_box yMax] > [$box yMin] - $reach + 1} {
      set halo_ok 0
      lappend halo_detail "[$row getName] enters the halo of [$inst getName]"
    }
  }

  # Room for hold buffers: the band on the pin side stays sparser than the rest.
  set width [dbu $hold_band_width]
  switch $edge {
    west { set band [list [expr {[$box xMin] - $reach - $width}] [$box yMin] [expr {[$box xMin] - $reach}] [$box yMax]] }
    east { set band [list [expr {[$box xMax] + $reach}] [$box yMin] [expr {[$box xMax] + $reach + $width}] [$box yMax]] }
    south { set band [list [$box xMin] [expr {[$box yMin] - $reach - $width}] [$box xMax] [expr {[$box yMin] - $reach}]] }
    north { set band [list [$box xMin] [expr {[$box yMax] + $reach}] [$box xMax] [expr {[$box yMax] + $reach + $width}]] }
  }
  lassign $band bx0 by0 bx1 by1
  set used 0.0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    set dx [expr {min([$cell xMax], $bx1) - max([$cell xMin], $bx0)}]
    set dy [expr {min([$cell yMax], $by1) - max([$cell yMin], $by0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set density [expr {100.0 * $used / (double($bx1 - $bx0) * ($by1 - $by0))}]
  verdict "hold buffer band" [expr {$density <= $hold_band_density + 10}] \
    "[$inst getName] $edge band [format %.1f $density] % full (limit $hold_band_density % + 10)"
}
verdict "macro halo" $halo_ok [expr {$halo_ok ? "no row within $macro_halo um of a macro" : [lrange $halo_detail 0 3]}]

# Each signal pin of a macro must sit on a routing track of its layer, in the
# direction across the layer, or the router reaches it with a jog.
set off_track {}
set pin_count 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin count step
    }
    incr pin_count
    if {($centre - $origin) % $step != 0} {
      lappend off_track "[$inst getName]/[$mterm getName] ([$layer getName], [format %.3f [microns $centre]])"
    }
  }
}
verdict "macro pins on tracks" [expr {[llength $off_track] == 0}] \
  "[llength $off_track] of $pin_count signal pins off their layer's tracks [lrange $off_track 0 3]"

# PINS
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  if {$y0 <= $die_y0 + 0.001} { return south }
  if {$y1 >= $die_y1 - 0.001} { return north }
  if {$x0 <= $die_x0 + 0.001} { return west }
  if {$x1 >= $die_x1 - 0.001} { return east }
  return inside
}

proc pin_centre {bterm} {
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

# Expected edges, from the port tables of the plan and the interface specification.
if {$level eq "pcs_lane"} {
  set sides {
    {^(phy_data|phy_los|rx_clk|rx_rst_n)} south
    {^(out_|stat_|core_clk|core_rst_n|ring_clk|ring_rst_n|scan_clk|scan_en|test_mode|lane_id)} north
    {^(ring_in_|scan_in)} west
    {^(ring_out_|scan_out)} east
  }
} else {
  set sides {
    {^(phy\d|rx_clk\d|rx_rst\d)} south
    {^(sw\d|core_clk|core_rst_n)} north
    {^(reg_|ring_clk|ring_rst_n|scan_clk|scan_en|test_mode|scan_in)} west
    {^scan_out} east
  }
}
set misplaced {}
set layers {}
set count 0
foreach bterm [$block getBTerms] {
  set name [bare [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set expected unlisted
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set actual [pin_side $bterm]
  if {$actual ne $expected} {
    lappend misplaced "$name $actual (table: $expected)"
  }
  dict incr layers [pin_layer $bterm]
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [lrange $misplaced 0 5]" : "$count pins on their edges"}]

if {$level eq "pcs_lane"} {
  set order {}
  for {set i 0} {$i < 16} {incr i} { lappend order phy_data\[$i\] }
  lappend order rx_clk
  for {set i 16} {$i < 32} {incr i} { lappend order phy_data\[$i\] }
  lappend order phy_los rx_rst_n
  set x_previous -1
  set ordered 1
  foreach name $order {
    set x [lindex [pin_centre [find_port $block $name]] 0]
    if {$x <= $x_previous} {
      set ordered 0
    }
    set x_previous $x
  }
  verdict "PHY pin order" $ordered "phy_data\[0..15\], rx_clk, phy_data\[16..31\], phy_los, rx_rst_n west to east"
  set pairs {ring_in_valid ring_out_valid}
  for {set i 0} {$i < 16} {incr i} { lappend pairs ring_in_data\[$i\] ring_out_data\[$i\] }
  for {set k 0} {$k < 8} {incr k} { lappend pairs scan_in\[$k\] scan_out\[$k\] }
  set level_ok 1
  foreach {west east} $pairs {
    if {abs([lindex [pin_centre [find_port $block $west]] 1] - [lindex [pin_centre [find_port $block $east]] 1]) > 0.001} {
      set level_ok 0
    }
  }
  set ring_y [lindex [pin_centre [find_port $block ring_in_valid]] 1]
  verdict "ring and scan heights" [expr {$level_ok && abs($ring_y - ($die_y0 + $die_y1) / 2) < 5}] \
    "west and east pins face each other, ring at [format %.2f $ring_y] um of [format %.2f $die_y1]"
} else {
  set under 1
  foreach lane $lanes {
    regexp {u_lane(\d+)} [$lane getName] -> k
    lassign [box_microns [$lane getBBox]] x0 y0 x1 y1
    foreach bterm [$block getBTerms] {
      if {[regexp "^(phy${k}_|rx_clk${k}\$|rx_rst${k}_n)" [bare [$bterm getName]]]} {
        set x [lindex [pin_centre $bterm] 0]
        if {$x < $x0 || $x > $x1} {
          set under 0
        }
      }
    }
  }
  verdict "PHY pins under lanes" $under "every phy<k>, rx_clk<k> and rx_rst<k>_n pin lies under u_lane<k>"
  set ports_ok 1
  set x_previous -1
  for {set p 0} {$p < 4} {incr p} {
    set x [lindex [pin_centre [find_port $block sw${p}_valid]] 0]
    if {$x <= $x_previous} {
      set ports_ok 0
    }
    set x_previous $x
  }
  verdict "switch port order" $ports_ok "sw0 to sw3 west to east"
}

# LAYERS
set top_pin 0
foreach layer [dict keys $layers] {
  set top_pin [expr {max($top_pin, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}]
}
set max_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set min_level [[[ord::get_db_tech] findLayer $min_route_layer] getRoutingLevel]
set planned_top [expr {$level eq "pcs_lane" ? 6 : 7}]
verdict "routing layers" [expr {$min_level == 2 && $max_level == $planned_top && $top_pin <= $max_level}] \
  "signals $min_route_layer to $max_route_layer, pins on [lsort [dict keys $layers]]"
set wires_above {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
      lappend wires_above [$net getName]
      break
    }
  }
}
verdict "signal wires" [expr {[llength $wires_above] == 0}] \
  "[llength $wires_above] nets above $max_route_layer[expr {[llength $wires_above] ? ": [lrange $wires_above 0 3]" : ""}]"
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set planned_supply [expr {$level eq "pcs_lane" ? 6 : 9}]
verdict "supply layers" [expr {$supply_top == $planned_supply}] "grid reaches M$supply_top (planned M$planned_supply)"

# SCAN
# Each chain is traced from its scan_in port through buffers and the flops' SI and QN pins.
proc next_on_chain {net} {
  set hops 0
  while {$net ne "NULL" && $hops < 50} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set port [bare [$bterm getName]]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {$master eq "pcs_lane" && [string match scan_in* $pin]} {
        return [list lane $inst $pin]
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    # A functional output may share the net with the next scan input, so a
    # port ends the chain only where nothing else continues it.
    if {$next eq "NULL" && $port ne ""} {
      return [list port $port]
    }
    set net $next
    incr hops
  }
  return {}
}

set first_stages {}
foreach flop [scan_flops] {
  if {[matches_any [flop_names $flop] $sync_first_stage]} {
    lappend first_stages $flop
  }
}
set chained 0
set chain_ok 1
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[find_port $block scan_in\[$k\]] getNet]
  set length 0
  set lanes_passed 0
  set last ""
  set ending none
  while 1 {
    set step [next_on_chain $net]
    lassign $step kind item pin
    if {$kind eq "flop"} {
      incr length
      set last $item
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "lane"} {
      incr lanes_passed
      set last ""
      set net [[$item findITerm [string map {scan_in scan_out} $pin]] getNet]
    } elseif {$kind eq "latch"} {
      set ending latch
      set net [[$item findITerm Q] getNet]
      set step [next_on_chain $net]
      if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$k\]"} {
        set ending "latch to [lindex $step 1]"
      }
      break
    } elseif {$kind eq "port"} {
      set ending [expr {$item eq "scan_out\[$k\]" ? "port" : "port $item"}]
      break
    } else {
      set ending broken
      break
    }
    if {$length > 5000} {
      set ending loop
      break
    }
  }
  incr chained $length
  set ok [expr {$length <= $chain_limit && ($ending eq "latch" || ($ending eq "port" && $lanes_passed > 0))}]
  if {$last ne "" && $last in $first_stages} {
    set ok 0
    set ending "$ending after synchronizer first stage [$last getName]"
  }
  if {$level eq "pcs_top" && $lanes_passed != 8} {
    set ok 0
  }
  set chain_ok [expr {$chain_ok && $ok}]
  lappend lengths "$length[expr {$lanes_passed ? "+$lanes_passed lanes" : ""}] ($ending)"
}
verdict "scan chains" $chain_ok "$chain_count chains: [join $lengths {, }]"
set total [llength [scan_flops]]
verdict "scan coverage" [expr {$chained == $total}] "$chained of $total scan flops on a chain, at most $chain_limit a chain"

set enables_ok 1
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_gate [expr {[string match ICG* $master] && ![matches_any [list [$inst getName]] $scan_exclude]}]
  if {[is_scan_flop [$inst getMaster]] || $is_gate} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend loose [$inst getName]
    }
  }
}
verdict "scan enables" [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] SE pins off scan_en: [lrange $loose 0 3]" : "every scan flop and idle clock gate takes scan_en"}]

puts "[expr {$failures ? "FAIL" : "PASS"}]: $level floorplan check, $failures failed"
exit [expr {$failures ? 1 : 0}]
