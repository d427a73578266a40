# CLOCK CELLS WITHOUT LOADS
# The top's ECO ends with this check (eco_top.tcl): no buffer, inverter or
# clock gate of a clock tree may drive nothing. The clock nets are those the
# database types CLOCK and every net below one through buffers, inverters and
# clock gates. A cell of those kinds with an input on a clock net is listed
# when no output of it has a load (an input pin of a cell or a block, or a
# port). The tree step's dummy loads are counted apart: TritonCTS hangs
# buffers and inverters on leaf nets as loads to balance them, named clkload*
# and with their outputs left open by design; a clkload* cell with an output
# net is listed like any other.
#
# clock_cells_unloaded returns the names of the cells listed and the number
# of dummy loads.

proc clock_loads_kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return ""
  }
  set name [$master getName]
  foreach kind {BUF INV ICG} {
    if {[string match $kind* $name]} {
      return $kind
    }
  }
  return ""
}

proc clock_loads_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_cells_unloaded {block} {
  set clock_nets [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
      lappend pending $net
    }
  }
  if {[llength $pending] == 0} {
    error "clock_loads: no net of [$block getName] is typed CLOCK"
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_loads_kind [$iterm getInst]] eq ""} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set below [$output getNet]
        if {[$output isOutputSignal] && $below ne "NULL" && ![dict exists $clock_nets [$below getName]]} {
          dict set clock_nets [$below getName] 1
          lappend pending $below
        }
      }
    }
  }
  set unloaded {}
  set dummies 0
  foreach inst [$block getInsts] {
    if {[clock_loads_kind $inst] eq ""} {
      continue
    }
    set on_clock 0
    set loads 0
    set open 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal] && [dict exists $clock_nets [$net getName]]} {
        set on_clock 1
      } elseif {[$iterm isOutputSignal]} {
        set open 0
        incr loads [clock_loads_count $net]
      }
    }
    if {!$on_clock || $loads > 0} {
      continue
    }
    if {$open && [string match clkload* [$inst getName]]} {
      incr dummies
    } else {
      lappend unloaded [$inst getName]
    }
  }
  return [list $unloaded $dummies]
}
