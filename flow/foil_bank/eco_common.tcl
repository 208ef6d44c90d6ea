# PROCEDURES SHARED BY THE FUNCTIONAL ECO'S TWO SESSIONS
# Sourced by eco.tcl (patch, placement and repair at placement) and eco_route.tcl (repair on the
# global route, detailed route and finish).

# A cell's footprint: its master without the threshold-voltage flavor.
proc ::foil_eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# parity_q's fan-in stays gate for gate as in the base layout, since sign-off's equivalence
# leaves that register undecided and the comparison of its cone stands in. Repair may not touch
# its cells or nets.
proc ::foil_eco_keep_parity {keep} {
  set block [ord::get_db_block]
  if {$keep} {
    set ::foil_eco_parity {}
    set stack {}
    foreach inst [$block getInsts] {
      if {[string match parity_q* [$inst getName]]} {
        lappend stack [[$inst findITerm D] getNet]
      }
    }
    set cells 0
    set nets 0
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      lappend ::foil_eco_parity $net
      incr nets
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend ::foil_eco_parity $inst
        incr cells
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend stack [$input getNet] }
        }
      }
    }
    utl::info FLW 975 "ECO: $cells cells and $nets nets of parity_q's fan-in kept."
  } else {
    foreach object $::foil_eco_parity {
      $object setDoNotTouch 0
    }
    set ::foil_eco_parity {}
  }
}

# The clock tree is frozen: repair's threshold-voltage moves took 16 of its buffers to SLVT in
# bank-eco-14, so every cell that drives a clock net, and every clock gate, is kept during repair.
proc ::foil_eco_keep_clock {keep} {
  if {$keep} {
    set ::foil_eco_clock {}
    foreach inst [[ord::get_db_block] getInsts] {
      set clock [string match ICG* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::foil_eco_clock $inst
      }
    }
    utl::info FLW 969 "ECO: [llength $::foil_eco_clock] clock-tree cells and clock gates kept."
  } else {
    foreach inst $::foil_eco_clock {
      $inst setDoNotTouch 0
    }
    set ::foil_eco_clock {}
  }
}

proc ::foil_eco_report {when} {
  utl::info FLW 974 "ECO $when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 977 "ECO $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# One round of setup and hold repair. Every placed cell is locked, so that repair moves none;
# new and resized cells are then legalized, each other cell keeping its place. Sizing aims at
# sizing_margin first; buffers and clones go in only for what sizing leaves, and only while
# buffers is 1. With grt 1 the parasitics are the global route's, which repair keeps up to date
# itself, and the nets of legalized cells are routed again globally.
proc ::foil_eco_repair_round {sizing_margin setup_margin buffers grt} {
  set block [ord::get_db_block]
  set sized [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set sized [$inst getName] [foil_eco_footprint [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$buffers && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    repair_design
  }
  repair_timing -setup -setup_margin $sizing_margin -skip_pin_swap -skip_buffering -skip_gate_cloning
  if {$buffers} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0 -allow_setup_violations
  }
  foreach inst $locked {
    if {[dict get $sized [$inst getName]] ne [foil_eco_footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$grt} {
    global_route -start_incremental
  }
  detailed_placement
  if {$grt} {
    global_route -end_incremental
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$grt} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
