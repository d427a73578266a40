source flow/scripts/common.tcl
source flow/scripts/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL scan hops: no database $database"
  exit 1
}
read_physical
read_db $database
set block [ord::get_db_block]

proc bare {name} {
  string map {\\ {}} $name
}

# Every load a net reaches through buffers and inverters, as "kind name".
proc hop_sinks {net} {
  set sinks {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [bare [$bterm getName]] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
        lappend sinks [list si [$inst getName] $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch [$inst getName] $inst]
      } elseif {$master eq "pcs_lane" && [string match scan_in* $pin]} {
        lappend sinks [list lane [$inst getName]/$pin $inst]
      } else {
        lappend sinks [list other [$inst getName]/$pin $inst]
      }
    }
  }
  return $sinks
}

# HOPS
# The top's func SDC cuts every path through a lane's scan pins, which holds
# only while they reach nothing but scan inputs that scan_en at 0 deselects.
# The lane's side of each scan_in is checked in the lane, and the top's side
# of each scan_out at the top.
set hops {}
if {$level eq "pcs_lane"} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [bare [$bterm getName]]]} {
      lappend hops [bare [$bterm getName]] [$bterm getNet]
    }
  }
  set allowed {si latch}
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcs_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend hops [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }
  set allowed {si latch lane port}
}

set failures 0
set count 0
set reached 0
foreach {name net} $hops {
  incr count
  set bad {}
  if {$net eq "NULL"} {
    lappend bad "unconnected"
  } else {
    foreach sink [hop_sinks $net] {
      lassign $sink kind item inst
      incr reached
      if {$kind ni $allowed || ($kind eq "port" && ![string match scan_out* $item])} {
        lappend bad "$kind $item"
      } elseif {$kind eq "si" && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend bad "SE of $item off scan_en"
      }
    }
  }
  if {[llength $bad]} {
    incr failures
    puts "FAIL hop $name reaches [join [lrange $bad 0 4] {, }][expr {[llength $bad] > 5 ? " and [expr {[llength $bad] - 5}] more" : ""}]"
  }
}
set expected [expr {$level eq "pcs_lane" ? $chain_count : 8 * 8}]
if {$count != $expected} {
  incr failures
  puts "FAIL scan hops: $count hops found, $expected expected"
}
puts [format "%s scan hops: %s %d hops, %d loads, %d reaching other than scan inputs (%s)" \
  [expr {$failures ? "FAIL" : "PASS"}] $level $count $reached $failures $database]
exit [expr {$failures ? 1 : 0}]
