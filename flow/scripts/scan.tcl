# scan_replace crashes on this kit, so flops are swapped and stitched through odb.

proc is_plain_flop {master} {
  string match DFFHQ*x*_ASAP7_75t_* [$master getName]
}

proc is_scan_flop {master} {
  string match SDFH*_ASAP7_75t_* [$master getName]
}

# Names a flop is known by: its own and those of the nets behind its output.
proc flop_names {inst} {
  set names [list [$inst getName]]
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend names [$net getName]
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      set inverter [$load getInst]
      if {[string match INV* [[$inverter getMaster] getName]]} {
        set output [$inverter findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend names [[$output getNet] getName]
        }
      }
    }
  }
  return $names
}

proc matches_any {names patterns} {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The port behind a net, through buffers only.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [string map {\\ {}} [$bterm getName]]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc port_net {block name} {
  set bterm [find_port $block $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# SWAP
proc swap_scan_flops {} {
  global scan_exclude
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set inverted 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_plain_flop $master]} {
      continue
    }
    if {[matches_any [flop_names $inst] $scan_exclude]} {
      incr kept
      continue
    }
    regexp {^DFFHQN?(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set true_output [$inst findITerm Q]
    set output_net [[$inst findITerm [expr {$true_output eq "NULL" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$true_output eq "NULL"} {
      if {$output_net ne "NULL"} {
        [$flop findITerm QN] connect $output_net
      }
    } else {
      # A flop with Q keeps its polarity through an inverter behind QN.
      set inverse [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverse
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q_inv]
      [$inverter findITerm A] connect $inverse
      if {$output_net ne "NULL"} {
        [$inverter findITerm Y] connect $output_net
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH ($inverted behind an inverter), $kept kept out of the chains"
  return $swapped
}

# STITCH
proc synchronizer_pairs {flops} {
  global sync_first_stage
  set by_data [dict create]
  foreach flop $flops {
    dict lappend by_data [[[$flop findITerm D] getNet] getName] $flop
  }
  set pairs [dict create]
  foreach flop $flops {
    if {![matches_any [flop_names $flop] $sync_first_stage]} {
      continue
    }
    set outputs [lrange [flop_names $flop] 1 end]
    foreach net_name $outputs {
      if {[dict exists $by_data $net_name]} {
        dict set pairs $flop [lindex [dict get $by_data $net_name] 0]
        break
      }
    }
    if {![dict exists $pairs $flop]} {
      error "synchronizer first stage [$flop getName] has no second stage"
    }
  }
  return $pairs
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage travels with its second, so that no chain ends on it.
proc scan_units {flops} {
  set pairs [synchronizer_pairs $flops]
  set seconds [dict values $pairs]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    set members [list $flop]
    if {[dict exists $pairs $flop]} {
      lappend members [dict get $pairs $flop]
    }
    lassign [center_of [lindex $members end]] x y
    lappend units [list $y $x $members]
  }
  puts "scan: [llength $flops] flops, [dict size $pairs] synchronizer pairs kept together"
  return $units
}

# Bands of equal length, south to north, each listed west to east.
proc scan_bands {units} {
  global chain_count chain_limit
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  stop_on [expr {$total > $chain_count * $chain_limit}] \
    "$total scan flops exceed $chain_count chains of $chain_limit"
  set per_chain [expr {double($total) / $chain_count}]
  set bands {}
  set band {}
  set filled 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend band [list [lindex $unit 1] flops [lindex $unit 2]]
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $per_chain * ([llength $bands] + 1) && [llength $bands] < $chain_count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  while {[llength $bands] < $chain_count} {
    lappend bands {}
  }
  return $bands
}

# Elements are {x flops list} or {x block instance}; returns the last net and flop.
proc stitch_elements {k elements} {
  set block [ord::get_db_block]
  set previous [port_net $block scan_in\[$k\]]
  set last_flop ""
  foreach element [lsort -integer -index 0 $elements] {
    lassign $element x kind members
    if {$kind eq "block"} {
      set input [$members findITerm scan_in\[$k\]]
      $input disconnect
      $input connect $previous
      set output [$members findITerm scan_out\[$k\]]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$members getName]_scan_out_$k]
        $output connect $previous
      }
      set last_flop ""
      continue
    }
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_qn]
        [$flop findITerm QN] connect $previous
      }
      set last_flop $flop
    }
  }
  return [list $previous $last_flop]
}

# Lockup latch on the last flop's clock, open while that clock is low.
proc end_chain {k previous last_flop} {
  global lockup_master
  set block [ord::get_db_block]
  set output [find_port $block scan_out\[$k\]]
  set old_net [$output getNet]
  $output disconnect
  if {$last_flop eq ""} {
    $output connect $previous
  } else {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$k]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    set out_net [odb::dbNet_create $block scan_out_${k}_chain]
    $output connect $out_net
    [$latch findITerm Q] connect $out_net
    lassign [center_of $last_flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  if {$old_net ne "NULL" && $old_net ne $previous} {
    remove_dead_ties $old_net
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc stitch_scan_chains {} {
  global chain_count
  set bands [scan_bands [scan_units [scan_flops]]]
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [stitch_elements $k [lindex $bands $k]] previous last_flop
    end_chain $k $previous $last_flop
    set length 0
    foreach element [lindex $bands $k] {
      incr length [llength [lindex $element 2]]
    }
    lappend lengths $length
  }
  puts "scan: $chain_count chains of [join $lengths { }] flops"
  check_gate_test_pins
}

# Each top chain runs west to east through its band of top flops and the
# same chain of every lane, in order of position.
proc stitch_top_chains {} {
  global chain_count
  set bands [scan_bands [scan_units [scan_flops]]]
  set lanes [instances_of pcs_lane]
  set lengths {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set elements [lindex $bands $k]
    foreach lane $lanes {
      lappend elements [list [lindex [center_of $lane] 0] block $lane]
    }
    lassign [stitch_elements $k $elements] previous last_flop
    end_chain $k $previous $last_flop
    set length 0
    foreach element [lindex $bands $k] {
      incr length [llength [lindex $element 2]]
    }
    lappend lengths $length
  }
  puts "scan: $chain_count top segments of [join $lengths { }] flops, each through [llength $lanes] lanes"
  check_gate_test_pins
}

# Idle clock gates take scan_en on their test pin in the RTL; the controllers' own gates don't.
proc check_gate_test_pins {} {
  global scan_exclude
  set open_gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![matches_any [list [$inst getName]] $scan_exclude]} {
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend open_gates [$inst getName]
      }
    }
  }
  stop_on [expr {[llength $open_gates] > 0}] "clock gates without scan_en on SE: $open_gates"
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
