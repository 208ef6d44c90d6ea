# FUNCTIONAL ECO ON THE ROUTED BANK: PATCH, PLACEMENT AND REPAIR AT PLACEMENT
# Run by the flow's 'run' target with FLOW_VARIANT=eco. FOIL_ECO_FROM holds the base revision's
# final database; FOIL_ECO_GATES is the gate patch written by scripts/eco_gates. It writes
# 6_eco_grt.odb, globally routed with every signal wire removed, and the list of the base
# layout's cells; eco_route.tcl then repairs on the global route and routes in detail.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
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
# The base layout's SPEF is read, but the placement estimate then replaces every net's
# parasitics (on bank-eco-14's routed bank the two steps read +18.6 ps for -15.8 ps extracted),
# so repair at placement works on estimates throughout; bank-eco-fix repairs what the routed
# bank still misses on its extracted parasitics.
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
# footprint stays locked through legalization. The estimate read 8 ps above sign-off on the base
# layout, and the routed ECO bank 35 to 58 ps below its estimate (bank-eco-11, -14 and -17);
# repair on the global route lost more (bank-eco-13), so what is left is mended on the routed
# bank by bank-eco-fix.
foil_eco_keep_parity 1
foil_eco_keep_clock 1
# Repair reads the resized cells at their old places, so the estimate after legalization differs:
# a second round mends what legalization lost.
for {set round 1} {$round <= 3} {incr round} {
  foil_eco_repair_round 40 10 1 0
  foil_eco_report "after repair round $round at placement"
  if {[sta::worst_slack_cmd max] >= 10e-12 && [sta::worst_slack_cmd min] >= 0} break
}
foil_eco_keep_parity 0
foil_eco_keep_clock 0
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
# The base layout's cells and their places, by which eco_route.tcl counts cells added and moved
set channel [open $::env(RESULTS_DIR)/6_eco_base_cells.txt w]
dict for {name was} $before {
  puts $channel "$name [lindex $was 0] [lindex $was 1] [lindex $was 2]"
}
close $channel
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
