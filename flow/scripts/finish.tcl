source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

set corners {SS TT FF}
load_corners 6_route $corners
set block [ord::get_db_block]
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# TIMING
# Loads set by the SDC are timed wrongly until the parasitics are read again,
# so the SPEF is read on both sides of it.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/6_final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
stop_on [expr {[llength $::sdc_misses] > 0}] "[llength $::sdc_misses] SDC queries match nothing"
read_parasitics

report_corners $build_dir/7_finish $corners
report_clock_tree $build_dir/7_finish $corners
report_utilization $build_dir/7_finish_utilization.rpt

# PICTURE
save_picture $build_dir/6_final.png
