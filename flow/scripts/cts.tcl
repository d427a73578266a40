source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

set corners {SS FF}
load_corners 4_place $corners
read_constraints
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"
set block [ord::get_db_block]

# The platform's clock estimate is 51 ohm/um; the tree is routed high, near M5's 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them well
# before their flops. Their clock pins leave the tree for now and are hung on
# the nearest register leaf afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Leaf nets below a clock net: those that drive a register, found through the
# tree's buffers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  stop_on [expr {$best eq "NULL"}] "no register leaf under $root_name"
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    driver [format %.1f [microns $best_distance]] um away"
}

# REPAIR
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build_dir/5_cts_pre_repair $corners

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 6
# Hold inside the lane reads 4 to 6 ps worse in flat timing, so the margin is
# generous.
repair_timing -hold -hold_margin 20 -max_buffer_percent 30

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts $message
  stop_on 1 "placement is not legal"
}

# REPORTS
estimate_parasitics -placement
report_corners $build_dir/5_cts $corners
report_clock_tree $build_dir/5_cts $corners
report_utilization $build_dir/5_cts_utilization.rpt

save_stage 5_cts
