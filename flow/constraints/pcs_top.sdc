# Times in ps, capacitances in fF. The mode files set sdc_mode to func or
# shift. Without it, scan_en and test_mode are left free for the flow, so
# that placement, the tree and repair see functional and shift paths at once.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
source /opt/signoff/sdc.tcl

# CLOCKS
set rx_clocks {}
for {set k 0} {$k < 8} {incr k} {
  create_clock -name rx_clk$k -period 3102.7 [get_ports rx_clk$k]
  lappend rx_clocks rx_clk$k
}
create_clock -name core_clk -period 969.7 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set functional_clocks [get_clocks [concat $rx_clocks core_clk ring_clk]]
if {$sdc_mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

set_clock_uncertainty -setup 93.1 [get_clocks $rx_clocks]
set_clock_uncertainty -setup 29.1 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 $functional_clocks

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the clock controllers on the functional clocks. In
# shift they pass scan_clk to every register and the idle gates are open.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # scan_clk is held low outside test, and the scan gates are closed anyway.
  set_case_analysis 0 [get_ports scan_clk]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]

  # The capture counters keep the functional gate of every controller closed
  # while scan_en is high, which the timer can't see through their flops.
  # Without this cut every register would also be timed on the functional
  # clocks during shift.
  set_disable_timing -from CLK -to GCLK [get_cells {u_core_clock_ctrl.u_func_gate u_ring_clock_ctrl.u_func_gate}]
} else {
  # The controllers mux scan_clk and the functional clocks onto one tree, and
  # only one of them runs at a time.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group $functional_clocks
}

# DRIVERS AND LOADS
# A hardened block's timing views are written with TIMING_VIEW set, because
# the timing model would count the clock port's driving cell into every arc.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
if {$sdc_mode ne "shift"} {
  # PHY words of lane k at the south pins, timed against the pin of rx_clk<k>
  for {set k 0} {$k < 8} {incr k} {
    set_input_delay -clock rx_clk$k -max 1400 [get_ports "phy${k}_data* phy${k}_los"]
    set_input_delay -clock rx_clk$k -min 200 [get_ports "phy${k}_data* phy${k}_los"]
  }

  # Switch ports at the north pins. The switch is across the die.
  set core_outside [at_mean_arrival core_clk]
  set_output_delay {*}$core_outside -max 485 [get_ports {sw*_valid sw*_data* sw*_sop sw*_eop sw*_dwords*}]
  set_output_delay {*}$core_outside -min 0 [get_ports {sw*_valid sw*_data* sw*_sop sw*_eop sw*_dwords*}]
  set_input_delay {*}$core_outside -max 440 [get_ports sw*_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports sw*_ready]

  # Host register port at the west edge
  set ring_outside [at_mean_arrival ring_clk]
  set_input_delay {*}$ring_outside -max 4000 [get_ports {reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*}]
  set_output_delay {*}$ring_outside -max 4000 [get_ports {reg_req_ready reg_rsp_*}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {reg_req_ready reg_rsp_*}]
}
if {$sdc_mode ne "func"} {
  # Scan chains, west to east. In shift the tester drives and samples every
  # other data port on scan_clk too.
  set scan_outside [at_mean_arrival scan_clk]
  set scan_inputs [get_ports scan_in*]
  set scan_outputs [get_ports scan_out*]
  if {$sdc_mode eq "shift"} {
    set scan_inputs [get_ports {phy*_data* phy*_los sw*_ready reg_req_valid reg_req_write reg_req_addr* reg_req_wdata* scan_in*}]
    set scan_outputs [all_outputs]
  }
  set_input_delay {*}$scan_outside -max 4000 $scan_inputs
  set_input_delay {*}$scan_outside -min 0 $scan_inputs
  set_output_delay {*}$scan_outside -max 4000 $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs
}
if {$sdc_mode eq "flow"} {
  # The flow also times the ports that the tester uses in shift on scan_clk,
  # beside their functional budgets, so that hold repair sees the shift side.
  set shift_inputs [get_ports {phy*_data* phy*_los sw*_ready reg_req_valid reg_req_write reg_req_addr* reg_req_wdata*}]
  set shift_outputs [get_ports {sw*_valid sw*_data* sw*_sop sw*_eop sw*_dwords* reg_req_ready reg_rsp_*}]
  set_input_delay {*}$scan_outside -max 4000 -add_delay $shift_inputs
  set_input_delay {*}$scan_outside -min 0 -add_delay $shift_inputs
  set_output_delay {*}$scan_outside -max 4000 -add_delay $shift_outputs
  set_output_delay {*}$scan_outside -min 0 -add_delay $shift_outputs
}

# ASYNCHRONOUS INPUTS
# Resets assert asynchronously and are released through the reset
# synchronizers of the top and of each lane, so only their recovery is
# bounded and hold is not checked.
set reset_inputs [get_ports {rx_rst*_n core_rst_n ring_rst_n}]
set_max_delay 970 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The lanes' timing views check their reset pins against their clocks, and a
# check whose data starts at an unclocked port counts as unconstrained in the
# flow's check_setup. The flow therefore gives each reset its domain clock as
# a launching clock. The bound above still decides the path.
if {$sdc_mode eq "flow"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst${lane}_n]
  }
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
}

# The scan ports carry nothing in functional mode, so they are bounded like
# asynchronous ports rather than timed on whichever clock ends a chain.
# scan_out is driven only once the chains are stitched after synthesis.
if {$sdc_mode eq "func"} {
  set_max_delay 970 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}
set stitched [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
if {$sdc_mode eq "func" && $stitched} {
  set_max_delay 970 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

if {$sdc_mode eq "flow"} {
  # scan_en and test_mode are static in both modes, where the mode files hold
  # them by case analysis. In the flow they are timed as scan controls from
  # the tester on scan_clk, with the other scan ports' budget, so that the
  # scan enables get buffered and hold-repaired like any shift path.
  set test_controls [get_ports {scan_en test_mode}]
  set test_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$test_outside -max 4000 $test_controls
  set_input_delay {*}$test_outside -min 0 $test_controls
}

# REGISTER CROSSINGS
# The top's registers sit on the core clock behind the top's ring node. The
# request, acknowledge and the node's view of the core reset end in two-stage
# synchronizers, and address, data and read data are held while the
# handshake is open. Both directions get the core period as a bound and no
# hold check.
set_max_delay 970 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 970 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# SCAN HOPS
# Chains run from the top's core_clk registers into each lane and out again,
# and a lane's first or last scan flop may sit on any lane clock. On the
# functional clocks the hops carry no data, so they get the crossing bound
# and no hold check. Every scan flop takes scan_en on SE, so in func no SI pin
# is read, and a lane's scan pins reach nothing but SI pins, lockup latches,
# the next lane's scan_in and the scan_out ports (scripts/scan_hops.tcl checks
# both levels' final databases for that). The timer can't see it, since the
# kit's scan flops keep an SI check that no SE condition disables. Without
# the bound, run 25 timed the hops as functional paths through the lanes'
# views: setup -462.7 ps into u_lane5/scan_in[1], hold -41.4 ps out of
# u_lane5/scan_out[1], at SS. In the flow scan_clk keeps its full checks, so
# shift hold is still repaired. Until the chains are stitched after
# synthesis, the lanes' scan pins are tied off or drive nothing.
if {$sdc_mode ne "shift" && $stitched} {
  set lane_clocks [get_clocks {core_clk ring_clk rx_clk*}]
  set_max_delay 970 -ignore_clock_latency -from $lane_clocks -to [get_pins u_lane*/scan_in*]
  set_false_path -hold -from $lane_clocks -to [get_pins u_lane*/scan_in*]
  set hop_ends {}
  set hop_pins [get_pins u_lane*/scan_out*]
  while {[llength $hop_pins]} {
    set pin [lindex $hop_pins 0]
    set hop_pins [lrange $hop_pins 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match {[BI][UN][FV]*} [get_property $cell ref_name]]} {
        lappend hop_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend hop_ends $load
      }
    }
  }
  if {[llength $hop_ends]} {
    set_max_delay 970 -ignore_clock_latency -from $lane_clocks -to $hop_ends
    set_false_path -hold -from $lane_clocks -to $hop_ends
  }
}
