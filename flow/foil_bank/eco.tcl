# FUNCTIONAL ECO ON THE ROUTED BANK
# Run by the flow's 'run' target with FLOW_VARIANT=eco. FOIL_ECO_FROM holds the base revision's
# final database; FOIL_ECO_GATES is the gate patch written by scripts/eco_gates.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from $::env(FOIL_ECO_FROM)
read_db $from/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FOIL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT BEFORE THE PATCH
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# INCREMENTAL GLOBAL ROUTE
# It opens before the patch, so that every net that the patch, legalization and repair touch
# gets new guides when it closes.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# GATE PATCH
set ::eco_new {}
set ::eco_nets {}
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc eco_add {master name pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 960 "ECO: no master $master." }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 961 "ECO: $master has no pin $pin." }
    set net [eco_net $net]
    $iterm connect $net
    lappend ::eco_nets $net
  }
  lappend ::eco_new $inst
}
proc eco_move {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 962 "ECO: no instance $name." }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { utl::error FLW 963 "ECO: $name/$pin is not connected." }
  $iterm disconnect
  set net [eco_net $net]
  $iterm connect $net
  lappend ::eco_nets $old $net
}
source $::env(FOIL_ECO_GATES)

# Buffers and inverters whose loads all moved to new gates go, with their output nets.
set removed 0
for {set more 1} {$more} {} {
  set more 0
  foreach net [lsort -unique $::eco_nets] {
    if {[catch {$net getName}] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend ::eco_nets [[$inst findITerm A] getNet]
    set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set more 1
    break
  }
}
global_connect
utl::info FLW 964 "ECO: [llength $::eco_new] cells added, $removed buffers and inverters left without loads removed."

# PLACEMENT OF THE NEW GATES
# Each new gate starts at the centre of the cells that it connects, and legalization moves only
# the new gates: every other cell is locked.
foreach inst $::eco_new {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
# gates fed only by other new gates start beside their first placed neighbour
foreach inst $::eco_new {
  if {[$inst getPlacementStatus] eq "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] eq "PLACED"} {
        $inst setLocation {*}[[$other getInst] getLocation]
        $inst setPlacementStatus PLACED
        break
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} break
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $::env(RESULTS_DIR)/6_eco_place.odb

# TIMING AT PLACEMENT
# The base layout's parasitics stand on the nets that the patch leaves alone; the rest are
# estimated from placement.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $from/6_final.spef
}
estimate_parasitics -placement
utl::info FLW 965 "ECO at placement:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco*]] -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/6_eco_place_paths.rpt

# SETUP REPAIR AT PLACEMENT
# The patch puts its selects on the count loop, so new gates and the cells after them are sized
# first, and buffers and clones go in only for what sizing leaves. Every cell that keeps its
# footprint stays locked through legalization.
proc ::foil_eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
# The estimate read 8 ps above sign-off on the base layout, and the routed ECO bank 58 ps
# below its estimate (bank-eco-11): sizing aims at a larger margin than buffers.
set setup_margin 10
set sizing_margin 40
# parity_q's fan-in stays gate for gate as in the base layout, since sign-off's equivalence
# leaves that register undecided and the comparison of its cone stands in.
set parity_cone {}
set parity_nets {}
set stack {}
foreach inst [$block getInsts] {
  if {[string match parity_q* [$inst getName]]} {
    lappend stack [[$inst findITerm D] getNet]
  }
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend parity_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend parity_cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend stack [$input getNet] }
    }
  }
}
utl::info FLW 975 "ECO: [llength $parity_cone] cells and [llength $parity_nets] nets of parity_q's fan-in kept."
# Repair reads the resized cells at their old places, so the estimate after legalization differs:
# a second round mends what legalization lost.
for {set round 1} {$round <= 3} {incr round} {
  set sized [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set sized [$inst getName] [foil_eco_footprint [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -setup -setup_margin $sizing_margin -skip_pin_swap -skip_buffering -skip_gate_cloning
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0 -allow_setup_violations
  }
  foreach inst $locked {
    if {[dict get $sized [$inst getName]] ne [foil_eco_footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  utl::info FLW 974 "ECO after repair round $round at placement:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 977 "ECO at placement: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  if {[sta::worst_slack_cmd max] >= $setup_margin * 1e-12 && [sta::worst_slack_cmd min] >= 0} break
}
foreach object [concat $parity_cone $parity_nets] {
  $object setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_eco_repair.odb

# ROUTING
# The incremental global route gives guides to every net on a new, resized or moved cell or on a
# reconnected pin. The detailed router then starts from the guides of every net: kept wires
# beside new ones did not converge (bank-eco-7 and bank-eco-10), with the same 696 M1 spacing
# violations in every round.
set touched 0
foreach net [lsort -unique $::eco_nets] {
  if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [foil_eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {[lreplace $was 0 0 [foil_eco_footprint [lindex $was 0]]] eq $now} continue
    if {[lrange $was 1 3] ne [lrange $now 1 3]} {
      utl::warn FLW 966 "ECO: $name moved."
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
utl::info FLW 967 "ECO: $touched nets changed."
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr bare
  }
}
utl::info FLW 976 "ECO: wires of $bare more nets removed; their guides stay."
set_thread_count $::env(NUM_CORES)

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FINISH
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $from/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
utl::info FLW 970 "ECO after routing:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_route_paths.rpt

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
for {set pass 1} {$pass <= 6 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [set lib_cell [$inst liberty_cell]] eq "NULL"} continue
      set cell [get_name $lib_cell]
      if {[regexp {^(SDF|DFF|ICG)} $cell] || [set faster [foil_eco_faster $cell]] eq ""} continue
      set clock 0
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      set hold 1e9
      foreach output [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"] {
        set hold [expr {min($hold, [get_property $output slack_min])}]
      }
      if {$hold < 10} continue
      replace_cell [get_full_name $inst] $faster
      incr swapped
    }
  }
  utl::info FLW 972 [format "ECO Vt swap, pass %d: %d cells, setup %.1f ps" $pass $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$swapped == 0} break
}
utl::info FLW 971 "ECO final:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::info FLW 973 "ECO final: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_final_paths.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/6_eco_final_paths.rpt

# The swapped cells keep their wires, so the database is written again without a new route.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
