# Run 26 probe: the top's grid rebuilt on the placed database with one of the
# variants below, for runs/probes/ir_top_psm.tcl. Run from the repository root,
# with <dir>/../pcs_lane linked to build/pcs_lane:
#   LEVEL=pcs_top BUILD_DIR=<dir> SDC=flow/constraints/pcs_top.sdc DB=build/pcs_top/4_place.odb \
#     VARIANT=dense_m7_extra_m6 openroad -exit -no_init -threads 4 runs/probes/ir_top_variant.tcl
#   LEVEL=pcs_top BUILD_DIR=<dir> openroad -exit -no_init -threads 4 flow/scripts/pdn_lanes.tcl
#   DB=<dir>/3_pdn.odb OUT=<dir>/sources.toml openroad -exit -no_init scripts/bump_sources.tcl
# and then ir_top_psm.tcl with DB=<dir>/3_pdn.odb SOURCES=<dir>/sources.toml.
# This probe sets 4 threads after common.tcl; pdn_lanes.tcl ran with common.tcl's
# thread count set to 4.
source flow/scripts/common.tcl
set_thread_count 4
read_physical
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# CURRENT GRID
set m7_width 0.544
set m7_spacing 0.128
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 0.4
set m8_offset 2.0
set m9_width 1.6
set m9_spacing 0.4
set m9_offset 2.0
set extra_m7 {}
set staging_m6_pitch 0

# Offset of a VSS and VDD pair whose midpoint lies on the given line.
proc pair_offset {centre origin width spacing pitch} {
  set vss [expr {$centre - ($width + $spacing) / 2.0}]
  return [expr {fmod($vss - $origin, $pitch)}]
}

# Bump rows and columns of both nets fall on multiples of 25 um.
proc straddle_bumps {pitch width spacing} {
  global m8_pitch m9_pitch m8_width m9_width m8_spacing m9_spacing m8_offset m9_offset core_x core_y
  foreach layer {m8 m9} origin [list $core_y $core_x] {
    set ${layer}_pitch $pitch
    set ${layer}_width $width
    set ${layer}_spacing $spacing
    set ${layer}_offset [pair_offset 25.0 $origin $width $spacing $pitch]
  }
}

# M7 on a fifth of the lane pitch, a VDD strap over the middle of each west
# staging buffer, so that the east one also gets a pair.
proc m7_over_buffers {divisor} {
  global m7_pitch m7_offset m7_width m7_spacing core_x block
  set lanes [lsort -real [lmap inst [instances_of pcs_lane] {microns [[$inst getBBox] xMin]}]]
  set lane_pitch [expr {[lindex $lanes 1] - [lindex $lanes 0]}]
  set macro [$block findInst u_port0.u_buffer_low.u_macro]
  set box [$macro getBBox]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set m7_pitch [expr {$lane_pitch / $divisor}]
  set vss [expr {$centre - $m7_width - $m7_spacing}]
  set m7_offset [expr {fmod($vss - $core_x, $m7_pitch)}]
}

# One more M7 pair in each staging buffer, on the port pitch, with its VDD
# strap at these distances from the middle of the west buffer.
proc m7_pairs_in_buffers {shifts} {
  global extra_m7 m7_width m7_spacing core_x block
  set lanes [lsort -real [lmap inst [instances_of pcs_lane] {microns [[$inst getBBox] xMin]}]]
  set port_pitch [expr {2 * ([lindex $lanes 1] - [lindex $lanes 0])}]
  set box [[$block findInst u_port0.u_buffer_low.u_macro] getBBox]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  foreach shift $shifts {
    set vss [expr {$centre + $shift - $m7_width - $m7_spacing}]
    lappend extra_m7 $port_pitch [expr {fmod($vss - $core_x, $port_pitch)}]
  }
}

# VARIANTS
# Straps of 2.0 um keep 1.0 um between them, as the deck asks of wide M8 and
# M9 (M8.S.8, M9.S.8), and no strap is wider than the 2.0 um that it allows.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "current"}]
switch -- $variant {
  current {}
  aligned {
    straddle_bumps 25.0 1.6 0.4
  }
  half_pitch {
    straddle_bumps 12.5 1.6 0.4
  }
  half_pitch_wide {
    straddle_bumps 12.5 2.0 1.0
  }
  dense {
    straddle_bumps 6.25 2.0 1.0
  }
  dense_m7 {
    straddle_bumps 6.25 2.0 1.0
    m7_over_buffers 5
  }
  dense_m7_half {
    straddle_bumps 6.25 2.0 1.0
    m7_over_buffers 10
  }
  dense_m7_m6 {
    straddle_bumps 6.25 2.0 1.0
    m7_over_buffers 5
    set staging_m6_pitch 2.7
  }
  dense_m7_extra_m6 {
    straddle_bumps 6.25 2.0 1.0
    m7_over_buffers 5
    m7_pairs_in_buffers {-2.66 6.64}
    set staging_m6_pitch 2.7
  }
  default {
    error "unknown variant $variant"
  }
}
puts "ir_top_variant: $variant, M7 [format %.4f $m7_pitch] at [format %.3f $m7_offset],\
  M8 $m8_width/$m8_spacing on $m8_pitch at [format %.3f $m8_offset],\
  M9 $m9_width/$m9_spacing on $m9_pitch at [format %.3f $m9_offset], staging M6 $staging_m6_pitch,\
  extra M7 pairs {$extra_m7}"

# OLD GRID
# The M9 pins go too, or pdngen leaves M9 empty.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
foreach {pitch offset} $extra_m7 {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pcs_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name staging -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
if {$staging_m6_pitch > 0} {
  add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.096 -pitch $staging_m6_pitch -offset 0.513
  add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch {0.34 0.08}
}
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    error "power grid check failed on $net"
  }
}
save_stage 3_pdn
