# Run: LEVEL=pcs_lane BUILD_DIR=build/pcs_lane SOURCE_DB=build/pcs_lane/4_place.odb \
#      MUTATION=functional_load|loose_enable OUT_DIR=<dir> openroad -exit runs/probes/scan_hops_bad_input.tcl
# then scripts/scan_hops.tcl with CHECK_DB=<dir>/<mutation>.odb, which must fail.
source flow/scripts/common.tcl
source flow/scripts/scan.tcl
read_physical

proc first_si {block} {
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      }
    }
  }
}

# A functional input pin: the D pin of the first scan flop found that is not
# on chain 0's first stage.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
if {$::env(MUTATION) eq "functional_load"} {
  set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
  set first [first_si $block]
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && $inst ne $first} {
      set d [$inst findITerm D]
      $d disconnect
      $d connect $scan_net
      puts "probe: [$inst getName]/D moved onto [$scan_net getName]"
      break
    }
  }
} else {
  set first [first_si $block]
  set se [$first findITerm SE]
  set d_net [[$first findITerm D] getNet]
  $se disconnect
  $se connect $d_net
  puts "probe: [$first getName]/SE moved onto [$d_net getName]"
}
write_db $::env(OUT_DIR)/$::env(MUTATION).odb
