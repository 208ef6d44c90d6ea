# TIMING REPAIR ON THE ROUTED DATABASE
# Reads the final database of the base run (FOIL_REPAIR_FROM) with its extracted parasitics at
# both corners, repairs slew, setup and hold there, moves only new and resized cells, reroutes
# only the nets whose pins changed, and writes the variant's final database, DEF, netlist and
# SPEF. Run by the flow's 'run' target with FLOW_VARIANT=repair, so RESULTS_DIR is the variant's.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set from $::env(FOIL_REPAIR_FROM)
read_db $from/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FOIL_SDC)
set_propagated_clock [all_clocks]
# one SPEF for each corner: read once, it times the first corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $from/6_final.spef
}

proc ::foil_repair_report {when} {
  utl::info FLW 981 "Repair $when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 982 "Repair $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
foil_repair_report before
set ::foil_repair_before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set block [ord::get_db_block]

# NOTHING TO MEND
# With every slack, slew and load met at both corners, the variant is the base run's layout.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  foreach suffix {odb def v spef sdc} {
    file copy -force $from/6_final.$suffix $::env(RESULTS_DIR)/6_final.$suffix
  }
  utl::info FLW 980 "Repair: slack, slew and load met at every corner; the base layout stands."
  exit
}

# VT SWAP
# Before the router's callbacks are set up, so that the swapped cells keep their wires:
# a Vt flavor has the same footprint and pins.
proc ::foil_repair_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} { return $faster }
    }
  }
  return ""
}
for {set pass 1} {$pass <= 4 && [sta::worst_slack_cmd max] < 0} {incr pass} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [set lib_cell [$inst liberty_cell]] eq "NULL"} continue
      set cell [get_name $lib_cell]
      # registers and clock gates keep their Vt, and with it their clock timing
      if {[regexp {^(SDF|DFF|ICG)} $cell] || [set faster [foil_repair_faster $cell]] eq ""} continue
      replace_cell [get_full_name $inst] $faster
      incr swapped
    }
  }
  utl::info FLW 988 [format "Repair Vt swap, pass %d: %d cells, setup %.1f ps" $pass $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# REPAIR
# Only where the Vt swap left slack, slew or load missed: sizing, buffers and hold buffers,
# then legalization of new and resized cells and routing of the nets on them. The extracted
# parasitics stay on every net that repair leaves alone.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  proc ::foil_repair_margin {name} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : 0}
  }
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental

  # LOCK
  # Cells in place now stay where they are; legalization moves only new and resized ones.
  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin [foil_repair_margin SLEW_MARGIN] -cap_margin [foil_repair_margin CAP_MARGIN]
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin [foil_repair_margin SETUP_SLACK_MARGIN] -skip_pin_swap \
      -skip_buffer_removal
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin [foil_repair_margin HOLD_SLACK_MARGIN] -allow_setup_violations
  }
  # the flow's free sites beside each cell, for pin access
  set pad [foil_repair_margin CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # REROUTE
  # New cells have no wires; every net on a new, resized or moved cell loses its wires, and the
  # incremental global route and the detailed router redo only those.
  set touched 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $now} continue
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  global_route -end_incremental
  # open nets, counted after the incremental global route, which drops the wires of the nets
  # that it routes again
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  utl::info FLW 983 "Repair: $added cells added, wires of $touched more nets removed, $open nets to route."
  set_thread_count $::env(NUM_CORES)
  if {$open == 0} {
    utl::info FLW 987 "Repair: no net to route; the wires stand."
  } else {
    # A pin next to a moved or resized cell can lose its access point (DRT-1231) on a net whose
    # wires were kept. The error names the pin only in the log: that net loses its wires too, and
    # the router starts again.
    set log $::env(LOG_DIR)/[expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_repair"}].log
    set cleared {}
    for {set round 1} {1} {incr round} {
      if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -droute_end_iter 64 -verbose 1} error]} {
        break
      }
      set pins {}
      if {[file exists $log]} {
        set channel [open $log r]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
      }
      set removed 0
      foreach {-> pin} $pins {
        set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $cleared [$net getName]] >= 0} continue
        lappend cleared [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        utl::warn FLW 986 "Repair detailed route, round $round: wires of [$net getName] removed for $pin."
        incr removed
      }
      if {$round > 5 || $removed == 0} {
        utl::error FLW 984 "Repair detailed route stopped: $error"
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
}
check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas.log

# FINISH
global_connect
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
foil_repair_report after

# NO WORSE THAN BEFORE
# Repair decides on estimates for the nets that it changes. Where the extracted result misses
# more than the base layout did, the base layout stands.
lassign $::foil_repair_before setup hold slews loads
if {[sta::worst_slack_cmd max] < min($setup, 0.0) || [sta::worst_slack_cmd min] < min($hold, 0.0)
    || [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $loads} {
  foreach suffix {odb def v spef sdc} {
    file copy -force $from/6_final.$suffix $::env(RESULTS_DIR)/6_final.$suffix
  }
  utl::warn FLW 989 "Repair: the repaired layout misses more than the base layout; the base layout stands."
}
