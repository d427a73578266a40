# FLOORPLAN
set macro_masters {fakeregfile_32x46}
set target_utilization 0.545
set aspect_ratio 2.0                   ;# height over width
set width_grid 0.432                   ;# 8 sites, 9 M5 tracks
set height_grid 2.16                   ;# 8 rows, 45 M4 tracks
set core_margin_x 1.296
set core_margin_y 1.08

# Halo rows are cut by tapcell; the softer band on the pin side keeps room for hold buffers.
set macro_halo 1.08
set hold_band_width 4.32
set hold_band_density 50

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M6
set phy_pin_span 0.80                  ;# share of the south edge used by PHY pins
set ring_pin_pitch 0.384
set scan_pin_rows 8

# POWER
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set macro_m5_pitch 1.35
set power_pin_layer M6

# REPAIR AND CLOCK TREE
set repair_slew_margin 0
set macro_clock_buffer 0

# PLACEMENT
set place_density 0.65
set min_route_layer M2
set max_route_layer M6
set route_hold_repair 1
set eco_hold_margin 10                ;# hold ECO on the routed database, in ps; flat timing reads 4 to 6 ps less
set route_hold_limit -2

# SCAN
set chain_count 8
set chain_limit 700
set lockup_master DLLx1_ASAP7_75t_L
set scan_exclude {*clock_ctrl*}        ;# glitch-free switches stay out of the chains
set sync_first_stage {*stage1_q*}
