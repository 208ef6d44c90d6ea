# FUNCTIONAL ECO ON THE ROUTED BANK: LAST VIOLATIONS, ON THE ROUTED DATABASE
# Run by the flow's 'run' target with FLOW_VARIANT=eco_fix after the ECO stage (eco.tcl,
# eco_route.tcl, eco_finish.tcl). FOIL_ECO_ROUTED holds that stage's 6_final.odb and its
# extracted 6_final.spef. The session
#   - gives every clock-tree cell and clock gate back its threshold voltage from the base
#     layout, since the clock tree is frozen (no new routing: the footprint stays);
#   - repairs setup and hold on the extracted parasitics with every unchanged cell locked;
#   - legalizes the new and resized cells, routes their nets again globally, gives every net
#     that the ECO left alone the base layout's wire (eco_wires.tcl), the kept clock wires as
#     FIXED wiring, puts obstructions beside the kept trunks of the clock tree (eco_shield.tcl),
#     and routes the other nets in detail from their guides;
#   - writes 6_eco_routed.odb and its extracted 6_eco_routed.spef, which eco_finish.tcl then
#     times, swaps and finishes in the same flow variant.
# bank-eco-14 routed with -15.8 ps of setup at SS (two x1 patch gates with 10 and 8 loads) and
# -0.9 ps of hold at FF on one lock-table scan input, where the clock tree had been routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed $::env(FOIL_ECO_ROUTED)
read_db $routed/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FOIL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed/6_final.spef
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad
foil_eco_report "routed, as the ECO stage left it"
# The flow's steps bar these cells themselves; a session of its own has to as well (without it,
# repair cloned gates as AOI22xp33 and AOI21xp5 and added HB4xp67 delay cells).
set_dont_use $::env(DONT_USE_CELLS)

# THE BASE LAYOUT'S MASTERS
set channel [open $routed/6_eco_base_cells.txt r]
set base [dict create]
foreach line [split [read -nonewline $channel] \n] {
  if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+)$} $line -> name master x y]} {
    utl::error FLW 980 "ECO fix: cannot read \"$line\" in 6_eco_base_cells.txt."
  }
  dict set base $name $master
}
close $channel

# FROZEN CLOCK TREE
# A clock-tree cell or clock gate whose threshold voltage differs from the base layout's gets
# the base master back; the footprint, pins and wires stay.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base $name] || [dict get $base $name] eq $master} continue
  set clock [string match ICG* $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} continue
  set was [dict get $base $name]
  if {[foil_eco_footprint $was] ne [foil_eco_footprint $master]} {
    utl::error FLW 981 "ECO fix: clock-tree cell $name changed footprint, from $was to $master."
  }
  replace_cell $name $was
  incr restored
}
utl::info FLW 982 "ECO fix: $restored clock-tree cells given back their base threshold voltage."
foil_eco_report "with the clock tree's threshold voltages restored"

# REPAIR
# Only what fails, on the extracted parasitics (a changed net is estimated from placement):
# setup by sizing first and by buffers and clones after, then hold. Every placed cell is locked;
# new and resized cells are legalized after, each other cell keeping its place.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [foil_eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# Repair estimates the nets that it changes from placement. The estimate replaces every net's
# parasitics (bank-eco-14 then read +18.6 ps for -15.8), so the extracted parasitics are read
# again over it, and stand on every net that repair leaves alone. The incremental global route
# is open through repair, so that it takes every net that repair changes again (opened after,
# it crashed in repair's first resize); with it open, repair_design and repair_timing's buffer
# removal took the routed nets' guides for their trees and stopped (RSZ-0074), so neither runs.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed/6_final.spef
}
foil_eco_report "with the extracted parasitics read again over the estimate"
foil_eco_keep_parity 1
foil_eco_keep_clock 1
# Margins in ps: the nets that repair adds or changes carry only a placement estimate until
# they are routed and extracted again.
set setup_ps 10
set hold_ps 4
set margin [expr {$setup_ps * 1e-12}]
set hold_margin [expr {$hold_ps * 1e-12}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[sta::worst_slack_cmd max] < $margin} {
  repair_timing -setup -setup_margin $setup_ps -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
  foil_eco_report "after sizing on the routed parasitics"
}
if {[sta::worst_slack_cmd max] < $margin} {
  repair_timing -setup -setup_margin $setup_ps -skip_pin_swap -skip_buffer_removal
  foil_eco_report "after buffering on the routed parasitics"
}
# A clone takes a small size of its gate (an AO22x1 with ten loads read 430 ps of slew, over the
# 320 ps limit, and repair_design cannot run here): each clone gets its footprint's largest
# drive in SLVT, as the gates that it copies have on these paths.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clone* [$inst getName]] || [dict exists $before [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?)(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family point size suffix vt]} {
    utl::error FLW 985 "ECO fix: cannot read the size of $master."
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)${suffix}_ASAP7_75t_SL\$" [$candidate getName] -> drive] && $drive > $best_size} {
        set best [$candidate getName]
        set best_size $drive
      }
    }
  }
  if {$best ne "" && $best ne $master} {
    replace_cell [$inst getName] $best
    incr upsized
  }
}
utl::info FLW 986 "ECO fix: $upsized clones given their footprint's largest drive."
foil_eco_report "with the clones at their largest drive"
if {[sta::worst_slack_cmd min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_ps -allow_setup_violations
  foil_eco_report "after hold repair on the routed parasitics"
}
foil_eco_keep_parity 0
foil_eco_keep_clock 0
foreach inst $locked {
  set name [$inst getName]
  if {[lindex [dict get $before $name] 0] ne [foil_eco_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
# Slews and loads on the placement estimate of the legalized cells, for the log: repair_design
# cannot run here, and the routed bank's slews are counted after extraction.
estimate_parasitics -placement
foil_eco_report "legalized, every net estimated from placement"

# ROUTING OF WHAT CHANGED
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set now [list [foil_eco_footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    if {[dict get $before $name] eq $now} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
global_route -end_incremental
utl::info FLW 983 "ECO fix: $changed cells new, resized or moved; wires of $touched nets removed."
# Every other signal wire goes too, and the bank is routed in detail from its guides, as in the
# ECO stage. With the other wires kept, around 20 changed cells of bank-eco-14, the detailed
# router left 690 M1 and about 1,100 M2 spacing violations after its first pass and the same
# after its second (2,754, then 1,876 in all), as kept wires had in bank-eco-7 and bank-eco-10.
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr bare
  }
}
utl::info FLW 984 "ECO fix: wires of $bare more nets removed; their guides stay."
# Each net that the ECO left alone, with no changed cell within 0.3 um of its wire on M1 to M3,
# gets the base layout's wire back from FOIL_ECO_BASE (eco_wires.tcl), so that the frozen clock
# tree keeps its wires and their neighbors, and the detailed router routes only the rest.
source [file join [file dirname [info script]] eco_wires.tcl]
source [file join [file dirname [info script]] eco_shield.tcl]
foil_eco_wires_restore $::env(FOIL_ECO_BASE)/6_final.odb 0.3
# The router stopped with DRT-1231 on this pin in each of three routings with kept wires
# (bank-eco-fix-3, bank-eco-fix-4 and bank-eco-fix-6), and the retry below routed its net from
# its guides: the net is routed from its guides from the start. The database holds the name with
# escaped brackets.
foreach name [list {u_lock_table.entry\[32\].word\[0\]$_DFF_P_/SI}] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 957 "ECO fix: no pin $name in the database."
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 958 "ECO fix: [$net getName] ($name) is routed from its guides."
  }
}
# Obstructions beside the kept trunks of the clock tree keep the nets routed now off their
# next four tracks (eco_shield.tcl); they go again after routing.
foil_eco_shield_create
write_db $::env(RESULTS_DIR)/6_eco_fix_grt.odb
set_thread_count $::env(NUM_CORES)
# Once its incremental passes are over, the router rips up kept wires around its markers, and a
# pin of a kept net can then have no access point: the router stops with DRT-1231 (in
# bank-eco-fix-3 and in bank-eco-fix-4, on the scan input of u_lock_table.entry[32].word[0]).
# The nets of the pins that it names lose their kept wires, and the routing is made again from
# the start, at most four times; the database takes the router's result only at its end.
set attempt 0
while {1} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt >= 4} {
    utl::error FLW 946 "ECO fix: detailed routing stopped ($message) in attempt $attempt."
  }
  set bared 0
  foreach {- pin} $pins {
    # The router prints the name as the database holds it, with escaped brackets
    set name $pin
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 947 "ECO fix: the router named pin $name, which the database does not hold."
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr bared
      utl::info FLW 948 "ECO fix: [$net getName] ($name without an access point) loses its kept wire."
    }
  }
  if {!$bared} {
    utl::error FLW 949 "ECO fix: no kept wire on the pins that the router named; it stopped with $message."
  }
}
utl::info FLW 950 "ECO fix: detailed routing ended in attempt $attempt."
foil_eco_shield_release
foil_eco_wires_release
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_fix_antennas.log

# ROUTED DATABASE, timed and finished by eco_finish.tcl
file copy -force $routed/6_eco_base_cells.txt $::env(RESULTS_DIR)/6_eco_base_cells.txt
write_db $::env(RESULTS_DIR)/6_eco_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_routed.spef
