source [file dirname [info script]]/common.tcl

read_physical
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "pcs_lane"} {
  # LANE GRID
  # M2 rails double the M1 rails so that vias stack from the straps down to the cells.
  define_pdn_grid -name lane -voltage_domains CORE -pins $power_pin_layer
  add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
  add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}
  add_pdn_connect -grid lane -layers {M5 M6}

  # Register file rails run on M4. Each file draws about 3 mW through them, so
  # M5 straps at a quarter of the lane's pitch cross them and join the M6 straps;
  # with the lane's straps alone the files dropped 1.3%.
  define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
  add_pdn_connect -grid register_files -layers {M4 M5}
  add_pdn_connect -grid register_files -layers {M5 M6}
} else {
  # TOP GRID
  define_pdn_grid -name top -voltage_domains CORE -pins M9
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513

  # M7 pairs repeat with the lanes, and one VDD strap runs over the middle of
  # each west staging buffer, so that current leaves the buffers on M7 and
  # not sideways on M6. Each buffer gets two more pairs on the port pitch.
  set block [ord::get_db_block]
  set core_x [microns [[$block getCoreArea] xMin]]
  set core_y [microns [[$block getCoreArea] yMin]]
  set lane_x [lsort -real [lmap lane [instances_of pcs_lane] {microns [[$lane getBBox] xMin]}]]
  set lane_pitch [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]
  set buffer [[$block findInst u_port0.u_buffer_low.u_macro] getBBox]
  set buffer_middle [expr {([microns [$buffer xMin]] + [microns [$buffer xMax]]) / 2.0}]
  set m7_pitch [expr {$lane_pitch / $m7_lane_pairs}]
  set m7_vss [expr {$buffer_middle - 0.544 - 0.128}]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
    -offset [expr {fmod($m7_vss - $core_x, $m7_pitch)}]
  foreach shift $m7_buffer_pairs {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {2 * $lane_pitch}] \
      -offset [expr {fmod($m7_vss + $shift - $core_x, 2 * $lane_pitch)}]
  }

  # M8 and M9 pairs straddle every bump row and column. The deck asks 1.0 um
  # between straps as wide as these (M8.S.8, M9.S.8).
  set m8_vss [expr {$bump_grid - 1.5}]
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
    -offset [expr {fmod($m8_vss - $core_y, $m8_pitch)}]
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch \
    -offset [expr {fmod($m8_vss - $core_x, $m9_pitch)}]
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  # Cut pitches keep the V6 and V8 arrays at the deck's spacing.
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid top -layers {M7 M8}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

  # Lanes bring their grid out on M6; the M7 straps land on it.
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pcs_lane -grid_over_boundary
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

  # The staging buffers' M4 rails run east-west, so M5 straps at a quarter of
  # the top's pitch cross them and join the M6 straps, as in the lane.
  define_pdn_grid -name staging -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
  add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch -offset 0.513
  add_pdn_connect -grid staging -layers {M4 M5}
  add_pdn_connect -grid staging -layers {M5 M6}
  add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# CHECKS
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
stop_on [expr {[llength $loose] > 0}] "[llength $loose] supply pins unconnected, e.g. [lrange $loose 0 4]"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    stop_on 1 "power grid check failed on $net"
  }
}

save_stage 3_pdn
