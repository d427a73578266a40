# FLOORPLAN
set macro_masters {fakeregfile_128x64}
set width_grid 0.432
set height_grid 2.16
set core_margin_x 1.296
set core_margin_y 2.16
set channel_width 10.8                 ;# between lanes, for the ring, scan and the top's own rows
set end_width 16.2                     ;# west end holds the host port and the ring master
set target_utilization 0.50            ;# of the band above the lanes
set minimum_band 36.72                 ;# input registers, buffers with halos, read logic and output registers
set buffer_band_offset 12.96           ;# buffer bottom above the lanes, room for the input registers

set macro_halo 1.08
set hold_band_width 4.32
set hold_band_density 50

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M6

# POWER
# M8 and M9 carry power alone; the bumps above feed M9 on a 50 um pitch, and
# the two supplies' bumps together lie on a 25 um grid from the die's corner.
# With 25 um straps the drop reached 7.0% (run 25), 70% of it on M8 and M9.
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set macro_m5_pitch 1.35
set macro_m6_pitch 2.7                ;# over the staging buffers
set m7_lane_pairs 5                   ;# M7 pairs on each lane pitch
set m7_buffer_pairs {-2.66 6.64}      ;# more M7 pairs in each buffer, from its middle VDD strap
set bump_grid 25.0
set m8_pitch 6.25
set m9_pitch 6.25

# REPAIR AND CLOCK TREE
# Repair keeps 15% of the slew limit in hand (a percentage, as the tool takes
# it), since routed nets came out slower than the estimate (0.351 ns against
# 0.320 ns at 52 pins, run 10).
set repair_slew_margin 15
set macro_clock_buffer 1              ;# register file clock pins get a buffer of their own

# PLACEMENT
set place_density 0.60
set min_route_layer M2
set max_route_layer M7
# Hold is repaired at global route, in a session of its own after the setup
# repair (grt_hold.tcl), so that the ECO on the routed database has only the
# difference of extraction left (run 23's routing went in with hold misses of
# -40 ps, and its ECO's routing of 914 cells stopped on DRT-1231, run 24).
set route_hold_repair 1
# Flat timing reads hold 4 to 6 ps below the level alone. A margin of 15 ps put
# 580 buffers into the routed lane, whose routing then did not converge (run 14).
# Run 30's ECO repaired hold to its 10 ps margin on its estimate of the new
# nets, and the routing of every net and the extraction after it took the scan
# hop u_ring_master.ring_out_data[0] to u_port0.u_records0.payload_n_q[103]/SI
# to -0.8 ps in the flow's own timing (-1.0 ps in signoff, shift mode): about
# 11 ps lost. At 20 ps, run 31's repair found 10,028 endpoints below the
# margin and gained about 1 ps per 100 iterations of 1.4 s past +9.9 ps, over
# an hour more, and was stopped. At 14 ps (1,994 endpoints, 691 buffers) run
# 31 closed hold in signoff (worst +4.7 ps, shift FF) and in flat timing
# (+0.9 ps, func FF), with the lanes read early in the repair (eco_top.tcl).
set eco_hold_margin 14                ;# hold ECO on the routed database, in ps
set route_hold_limit -10                ;# detailed routing starts only near hold closure

# SCAN
set chain_count 8
set chain_limit 1600                 ;# the top's own segment of each chain (12,268 flops); the lanes keep 700
set lockup_master DLLx1_ASAP7_75t_L
set scan_exclude {*clock_ctrl*}
set sync_first_stage {*stage1_q*}
