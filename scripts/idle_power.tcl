source [file join [file dirname [info script]] sta_session.tcl]

# CELL MODELS
# The kit ships Verilog for its RVT cells only. LVT and SLVT cells behave
# alike, so each model is copied under their names.
proc write_cell_models {path} {
  global work_dir
  set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
  exec python3 [file join [file dirname [info script]] cell_models.py] $work_dir/cells_rvt.v
  set channel [open $work_dir/cells_rvt.v]
  set text [read $channel]
  close $channel
  set models {}
  foreach start [regexp -all -inline -indices -line -- {^module\s+\w+_ASAP7_75t_R\M} $text] {
    set begin [lindex $start 0]
    set end [string first endmodule $text $begin]
    lappend models [string range $text $begin [expr {$end + 8}]]
  }
  if {![llength $models]} {
    error "no RVT cell models in $work_dir/cells_rvt.v"
  }
  set channel [open $path w]
  puts $channel $text
  foreach flavour {L SL} {
    foreach model $models {
      regsub -line {^(module\s+\w+_ASAP7_75t_)R\M} $model "\\1$flavour" copy
      puts $channel $copy
    }
  }
  close $channel
}

proc simulate {netlist} {
  global work_dir
  set models $work_dir/cells.v
  write_cell_models $models
  exec iverilog -g2012 -s pcs_lane_power_tb -o $work_dir/power.vvp $models \
    rtl/macros/fakeregfile_32x46.v $netlist tests/power/pcs_lane_power_tb.sv 2>@1
  foreach load {full idle} {
    file delete -force $work_dir/$load.vcd
    set status [catch {exec timeout [setting SIM_TIMEOUT 3600] vvp -n $work_dir/power.vvp +load=$load +vcd=$work_dir/$load.vcd} output]
    set verdict_line ""
    foreach line [split $output \n] {
      if {[string match "power_tb: *" $line]} {
        puts "     $line"
        set verdict_line $line
      }
    }
    verdict [expr {!$status && $verdict_line eq "power_tb: PASS"}] "$load-load simulation of $netlist"
    need_file $work_dir/$load.vcd
  }
}

# Standard-cell power in watts, and the register files' own, from the groups
# of the design's power: total, sequential, combinational, clock, macro, pad.
proc cell_power {vcd} {
  read_vcd -scope pcs_lane_power_tb/dut $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {\mvcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "no activity annotation report for $vcd"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  verdict [expr {$coverage >= 95.0}] [format "%s annotates %.1f %% of pins (at least 95 %%)" [file tail $vcd] $coverage]
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  list [expr {$total - $macro - $pad}] $macro [lindex $power 2]
}

run_checked idle_power {
  suppress_msg 1212 198 1010
  set netlist [need_file [setting NETLIST_LANE]]
  if {[setting NETLIST_TOP] ne ""} {
    error "idle power is measured on the lane alone"
  }

  # ACTIVITY
  simulate $netlist

  # POWER
  # SS libraries are characterized at 0.63 V and 100 C.
  set corner SS
  read_libraries $corner
  set top [read_design]
  read_parasitics $top [setting SPEF_LANE] ""
  set ::clock_tree_built 1
  read_sdc [need_file [setting SDC_DIR flow/constraints]/${top}_func.sdc]
  puts "idle_power: $top at $corner (0.63 V, 100 C), func mode, $netlist"
  foreach load {full idle} {
    lassign [cell_power $work_dir/$load.vcd] cells($load) macros($load) leakage($load)
    puts [format "     %s load: standard cells %.3f mW, register files %.3f mW (estimate, typical-only model)" \
      $load [expr {$cells($load) * 1e3}] [expr {$macros($load) * 1e3}]]
  }
  if {$cells(full) <= 0.0} {
    error "no full-load power"
  }
  set share [expr {100.0 * $cells(idle) / $cells(full)}]
  verdict [expr {$share <= 15.0}] [format "idle standard-cell power %.1f %% of full load (%.3f of %.3f mW, limit 15 %%)" \
    $share [expr {$cells(idle) * 1e3}] [expr {$cells(full) * 1e3}]]
}
