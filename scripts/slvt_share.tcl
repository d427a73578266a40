source [file join [file dirname [info script]] sta_session.tcl]

# Leaf instances of every module in a written netlist, by master name.
proc count_netlist {path counts_name} {
  upvar $counts_name counts
  set channel [open [need_file $path]]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master]} {
      if {$master ni {module input output inout wire assign reg}} {
        set count [expr {[dict exists $counts $module $master] ? [dict get $counts $module $master] + 1 : 1}]
        dict set counts $module $master $count
      }
    }
  }
  close $channel
}

proc share_line {label standard slvt} {
  if {$standard == 0} {
    error "$label has no standard cells"
  }
  set share [expr {100.0 * $slvt / $standard}]
  verdict [expr {$share <= 28.0}] [format "%s SLVT %.1f %% of cells (%d of %d, limit 28 %%)" $label $share $slvt $standard]
}

# Standard and SLVT cells of a module, with lane instances expanded.
proc module_cells {counts module} {
  set standard 0
  set slvt 0
  dict for {master count} [dict get $counts $module] {
    if {[dict exists $counts $master]} {
      lassign [module_cells $counts $master] inner_standard inner_slvt
      incr standard [expr {$count * $inner_standard}]
      incr slvt [expr {$count * $inner_slvt}]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      incr standard $count
      if {$flavour eq "SL"} {
        incr slvt $count
      }
    }
  }
  list $standard $slvt
}

proc microns2 {block box} {
  set unit [$block getDbUnitsPerMicron]
  expr {double([$box dx]) * [$box dy] / $unit / $unit}
}

# Cells, taps and macros over the core, leaving out fill.
proc utilization {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database [need_file $path]
  set block [[$database getChip] getBlock]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match -nocase *FILLER* [$master getName]]} {
      continue
    }
    set used [expr {$used + [microns2 $block [$master getPlacementBoundary]]}]
  }
  expr {100.0 * $used / [microns2 $block [$block getCoreArea]]}
}

run_checked slvt_share {
  # CELL COUNTS
  set counts {}
  count_netlist [setting NETLIST_LANE] counts
  if {![dict exists $counts pcs_lane]} {
    error "[setting NETLIST_LANE] holds no module pcs_lane"
  }
  lassign [module_cells $counts pcs_lane] standard slvt
  share_line pcs_lane $standard $slvt
  if {[setting NETLIST_TOP] ne ""} {
    count_netlist [setting NETLIST_TOP] counts
    if {![dict exists $counts pcs_top]} {
      error "[setting NETLIST_TOP] holds no module pcs_top"
    }
    set lanes [expr {[dict exists $counts pcs_top pcs_lane] ? [dict get $counts pcs_top pcs_lane] : 0}]
    if {$lanes == 0} {
      error "pcs_top instantiates no pcs_lane"
    }
    set own [dict remove [dict get $counts pcs_top] pcs_lane]
    lassign [module_cells [dict set counts pcs_top_own $own] pcs_top_own] standard slvt
    share_line "pcs_top own cells" $standard $slvt
    lassign [module_cells $counts pcs_top] standard slvt
    share_line "pcs_top with $lanes lanes" $standard $slvt
  }

  # UTILIZATION
  # The placed database is held to the floorplan's window around the plan's
  # 54.5 %. A final database adds taps, the tree and repair buffers, and its
  # figure is printed only.
  set placed [utilization [setting DB_PLACED]]
  verdict [expr {$placed >= 52.0 && $placed <= 60.0}] \
    [format "pcs_lane utilization %.1f %% placed (plan 54.5 %%, 52 to 60 allowed), %s" $placed [setting DB_PLACED]]
  if {[setting DB_FINAL] ne ""} {
    puts [format "     pcs_lane utilization %.1f %% final, %s" [utilization [setting DB_FINAL]] [setting DB_FINAL]]
  }
}
