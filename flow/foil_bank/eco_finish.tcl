# FUNCTIONAL ECO ON THE ROUTED BANK: TIMING AFTER ROUTING, THRESHOLD-VOLTAGE SWAP AND FINISH
# Run by the flow's 'run' target with FLOW_VARIANT=eco after eco_route.tcl, from its
# 6_eco_routed.odb and 6_eco_routed.spef. FOIL_ECO_FROM holds the base revision's final database.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from $::env(FOIL_ECO_FROM)
read_db $::env(RESULTS_DIR)/6_eco_routed.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FOIL_SDC)
set_propagated_clock [all_clocks]
# one SPEF for each corner: read once, it times the first corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
}
# The slew and load counts come last: report_checks and find_timing_paths after them crashed
# OpenSTA on these parasitics (bank-eco-14).
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_route_paths.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/6_eco_route_paths.rpt
utl::info FLW 974 "ECO after routing:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# VT SWAP
# The grant on arrival lengthens the count loop. Cells on failing paths take a faster threshold
# voltage, which keeps their footprint, pins and wires. Registers, clock gates and the clock
# tree keep theirs, and so does a cell with less than 10 ps of hold slack at its output.
proc ::foil_eco_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} { return $faster }
    }
  }
  return ""
}
# The cells on a pass's paths are listed first, and checked and swapped after: reading a slack
# or swapping a cell while the paths' objects are in use crashed OpenSTA (bank-eco-14).
for {set pass 1} {$pass <= 6 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} { lappend names [get_full_name $inst] }
    }
  }
  set swaps [dict create]
  foreach name [lsort -unique $names] {
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL"} continue
    set cell [[$db_inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $cell] || [set faster [foil_eco_faster $cell]] eq ""} continue
    set clock 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set hold 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set hold [expr {min($hold, [get_property $output slack_min])}]
    }
    if {$hold < 10} continue
    dict set swaps $name $faster
  }
  dict for {name faster} $swaps {
    replace_cell $name $faster
  }
  utl::info FLW 972 [format "ECO Vt swap, pass %d: %d cells, setup %.1f ps" $pass [dict size $swaps] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {[dict size $swaps] == 0} break
}
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_final_paths.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/6_eco_final_paths.rpt
foil_eco_report final

# FINISH
# The swapped cells keep their wires, so the extracted parasitics stand.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(RESULTS_DIR)/6_eco_routed.spef $::env(RESULTS_DIR)/6_final.spef
file copy -force $from/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
