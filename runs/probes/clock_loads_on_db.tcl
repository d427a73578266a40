# Runs the top ECO's final check (flow/scripts/clock_loads.tcl) on one
# database and exits 1 if it lists a cell. DB names the database.
#   DB=build/pcs_top/6_route.odb openroad -exit -no_init runs/probes/clock_loads_on_db.tcl
source [file join [file dirname [info script]] .. .. flow scripts clock_loads.tcl]
read_db $::env(DB)
lassign [clock_cells_unloaded [ord::get_db_block]] unloaded dummies
foreach name $unloaded {
  set inst [[ord::get_db_block] findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts "clock_loads: $name ([[$inst getMaster] getName], $inputs) drives nothing"
}
puts "clock_loads: $::env(DB): [llength $unloaded] clock cells without loads, $dummies dummy loads of the tree"
if {[llength $unloaded] > 0} {
  exit 1
}
