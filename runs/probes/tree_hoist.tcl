# Run: LEVEL=pcs_top BUILD_DIR=build/pcs_top SDC=flow/constraints/pcs_top.sdc STAGE=5_cts OUT=DIR
#      LATE_COUNT=100 TRUNK=1 PAD_SWAP=1 PAD_MASTER=BUFx4_ASAP7_75t_L openroad -exit -no_init runs/probes/tree_hoist.tcl
# Trial edits of the top's core_clk tree on a saved stage, for
# scripts/clock_tree.tcl before routing (NETLIST_TOP=DIR/STAGE.v
# SPEF_TOP=DIR/STAGE.spef). The leaves of the LATE_COUNT latest top registers
# take their input one level up the tree. TRUNK=1 puts
# one buffer at the clock pin ahead of both the top's controller and the lane
# branch, so that the two share a path. No repair follows.
source flow/scripts/common.tcl
set_thread_count 4
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out

read_physical
read_libraries SS
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# SHARED TRUNK
if {[info exists ::env(TRUNK)] && $::env(TRUNK)} {
  set port_net [[find_port $block core_clk] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[find_port $block core_clk] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max($y, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] core_trunk]
  set trunk_net [odb::dbNet_create $block core_trunk_net]
  $trunk_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  puts "probe: trunk buffer ahead of [llength $loads] loads"
}
# LANE OFFSET
# PAD_SWAP=1 takes out the buffer ahead of the top's controller and puts a
# BUFx4 in front of each lane pin instead, which moves the lanes later
# against the top's registers by the difference of the two delays.
if {[info exists ::env(PAD_SWAP)] && $::env(PAD_SWAP)} {
  set pad [$block findInst lane_padbuf_1]
  set pad_input [[$pad findITerm A] getNet]
  set pad_output [[$pad findITerm Y] getNet]
  foreach iterm [$pad_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $pad_input
    }
  }
  odb::dbInst_destroy $pad
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcs_lane"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set name lane_offset_[incr count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PAD_MASTER)] $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pad_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    $buffer setLocation [expr {round($x)}] [expr {round($y + [dbu 2.0])}]
    $buffer setPlacementStatus PLACED
  }
  puts "probe: controller pad removed, $count lane pads of $::env(PAD_MASTER)"
}
detailed_placement
estimate_parasitics -placement

# LATE LEAVES
set late_count [expr {[info exists ::env(LATE_COUNT)] ? $::env(LATE_COUNT) : 0}]
set late {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  if {[string match u_lane* $name] || [string match *lockup* $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    continue
  }
  lappend late [list $arrival $pin]
}
set leaves {}
foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 [expr {$late_count - 1}]] {
  lassign $entry arrival pin
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    lappend leaves [[$driver getInst] getName]
  }
}
if {$late_count > 0} {
  puts "probe: latest top register [lindex [lsort -real -decreasing -index 0 $late] 0 0], register $late_count at [lindex [lsort -real -decreasing -index 0 $late] [expr {$late_count - 1}] 0]"
}
set hoisted 0
foreach name [lsort -unique $leaves] {
  set leaf [$block findInst $name]
  set input [input_of $leaf]
  set parent [driver_of [$input getNet]]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    continue
  }
  set grand [[input_of [$parent getInst]] getNet]
  $input disconnect
  $input connect $grand
  incr hoisted
}
puts "probe: [llength [lsort -unique $leaves]] late leaves, $hoisted moved one level up"
estimate_parasitics -placement

write_verilog $out/$stage.v
estimate_parasitics -placement -spef_file $out/$stage.spef
