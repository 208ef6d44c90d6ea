# FUNCTIONAL ECO ON THE ROUTED BANK: TIMING ON THE GLOBAL ROUTE AND DETAILED ROUTE
# Run by the flow's 'run' target with FLOW_VARIANT=eco after eco.tcl, from its 6_eco_grt.odb:
# every net has guides (the base layout's, or new ones where the patch, legalization or repair
# changed it) and no signal wire. It writes 6_eco_routed.odb and its extracted parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from $::env(FOIL_ECO_FROM)
read_db $::env(RESULTS_DIR)/6_eco_grt.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FOIL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad

# CELLS ADDED AND MOVED
# Counted for the reports as make eco-count counts them (at most 150 added and 300 moved per
# bank): logic cells only, against the base layout's places.
set channel [open $::env(RESULTS_DIR)/6_eco_base_cells.txt r]
set ::foil_eco_base [dict create]
# a line is "name master x y"; names keep their escapes, so the line is not read as a Tcl list
foreach line [split [read -nonewline $channel] \n] {
  if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+)$} $line -> name master x y]} {
    utl::error FLW 968 "ECO: cannot read \"$line\" in 6_eco_base_cells.txt."
  }
  dict set ::foil_eco_base $name [list $master $x $y]
}
close $channel
proc ::foil_eco_count {} {
  set added 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $::foil_eco_base $name]} {
      incr added
    } elseif {[lrange [dict get $::foil_eco_base $name] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [list $added $moved]
}
proc ::foil_eco_counted {} {
  lassign [foil_eco_count] added moved
  return "$added cells added and $moved moved"
}

# TIMING ON THE GLOBAL ROUTE
# Every net's parasitics come from its guides, which carry the layers and detours that the
# placement estimate does not see. The router reads the guides only if every net has some.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 978 "ECO: [llength $unguided] nets without guides, such as [lrange $unguided 0 4]."
}
estimate_parasitics -global_routing
foil_eco_report "on the global route, [foil_eco_counted]"
report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_grt_paths.rpt

# NO REPAIR ON THE GLOBAL ROUTE
# bank-eco-13 repaired here and lost: sizing took the worst path from -7.8 to -6.6 ps (every cell
# on it is SLVT, 30 levels from the count store to lane 1's retry pointer), and the incremental
# global route of the 47 legalized cells' nets then read -43.4 ps over 779 endpoints. The
# global route's figures are reported, and the patch goes to the detailed router as placed.
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/6_eco_grt_paths.rpt

# DETAILED ROUTE
# From the guides of every net: kept wires beside new ones did not converge (bank-eco-7 and
# bank-eco-10), with the same 696 M1 spacing violations in every round.
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr bare
  }
}
if {$bare} {
  utl::info FLW 976 "ECO: wires of $bare nets removed; their guides stay."
}
write_db $::env(RESULTS_DIR)/6_eco_grt_repair.odb
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ROUTED DATABASE
# Its timing is read in eco_finish.tcl, in a session of its own: here, OpenSTA crashed in
# report_checks on the extracted parasitics after the slew and load counts (bank-eco-14).
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
