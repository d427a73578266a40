# Lists the standard cells (tie cells included) of one database that serve no load: a cell whose
# outputs all drive nothing, or drive only such cells, found by passes until
# none is added. Physical cells (no signal output: fillers, taps, decaps)
# and the clock tree's dummy loads (clkload*, output open by design) are not
# counted. DB names the database.
#   DB=build/pcs_lane/6_final.odb openroad -exit -no_init runs/probes/dead_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dead [dict create]
set dummies [dict create]
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $dead $name] || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set outputs 0
    set live 0
    set open 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set open 0
      if {[llength [$net getBTerms]] > 0} {
        set live 1
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
          set live 1
          break
        }
      }
      if {$live} {
        break
      }
    }
    if {$outputs == 0 || $live} {
      continue
    }
    if {$open && [string match clkload* $name]} {
      dict set dummies $name 1
      continue
    }
    dict set dead $name [[$inst getMaster] getName]
    set added 1
  }
}
set masters [dict create]
dict for {name master} $dead {
  dict incr masters $master
}
dict for {name master} $dead {
  puts "dead_cells: $name $master"
}
puts "dead_cells: $::env(DB): [dict size $dead] cells serve no load ([join [lmap {m n} [dict get $masters] {format "%d %s" $n $m}] {, }]); [dict size $dummies] dummy loads of the tree not counted"
