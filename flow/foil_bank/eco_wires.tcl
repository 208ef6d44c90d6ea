# BASE WIRES FOR THE ECO FIX
# Sourced by eco_fix.tcl after every signal wire has been removed and before detailed routing.
# Each net that the ECO left alone gets the base layout's wire back, and the detailed router
# routes only the others. The clock tree is frozen, and its registers' clock arrivals hang on
# the capacitance of its wires, which the extraction counts with their neighbors:
#   - bank-eco-fix-1 routed every net again from its guides; the bank registers' mean clock
#     arrival moved from 270.05 ps in the base layout to 272.04 ps at SS (scripts/clock_arrivals),
#     the top's input delays, which start at the design's mean register arrival, moved with it,
#     and flat timing of the ECO revision missed by 1.9 ps (flat-eco-1);
#   - bank-eco-fix-2 gave the clock nets alone their base wires back: the mean stood at 271.85 ps,
#     since the base clock wires now ran beside other neighbors (clknet_0_clk_core 10.87 fF
#     against 10.59 fF), and flat timing still missed by 1.2 ps (flat-fix-2).
# A net keeps its base wire only where the ECO left it as it was: the same pins on the same
# cells, each cell at its base place and footprint, and no new, moved or resized cell within the
# halo of its wire on M1 to M3, where wires meet the cells' pins; every other net is routed from
# its guides. The detailed router leaves a net that has a wire alone in its first three passes
# (incremental rip-up) and after that only mends markers. In eco-fix-trial-1, with every wire
# kept but those of the changed cells' nets, 690 M1 and about 1,100 M2 spacing violations
# stayed through two passes beside the changed cells; the halo takes the wires there out.
# The base database is read into a second database, and each wire is copied by decoding it and
# encoding it again into the ECO database, since a wire cannot be appended across databases.
# The copy is decoded once more and compared with the base wire; any difference stops the run.

proc ::foil_eco_wire_rects {wire} {
  # The decoder does not give a rectangle's offsets to Tcl; they are the four data words from
  # the RECT opcode (14) on, in the order in which the decoder meets them.
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# The wire as text: paths with their layer, type and rule, points, vias and rectangles.
proc ::foil_eco_wire_text {wire} {
  set rects [foil_eco_wire_rects $wire]
  set out {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend out [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      lappend out [list RULE [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend out [list POINT {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend out [list POINT_EXT {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend out [list TECH_VIA [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend out [list RECT {*}[lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } else {
      odb::delete_dbWireDecoder $decoder
      return [list UNSUPPORTED $op]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $out
}

# Encodes the text of a base wire into a new wire of net in the ECO database.
proc ::foil_eco_wire_encode {text net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set count [llength $text]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $text $i]
    switch [lindex $item 0] {
      PATH {
        lassign $item - layer_name type
        set layer [$tech findLayer $layer_name]
        set next [lindex $text [expr {$i + 1}]]
        if {[lindex $next 0] eq "RULE"} {
          set ndr [$block findNonDefaultRule [lindex $next 1]]
          if {$ndr eq "NULL"} {
            utl::error FLW 991 "ECO wires: no rule [lindex $next 1] in the ECO database."
          }
          $encoder newPath $layer $type [$ndr getLayerRule $layer]
          incr i
        } else {
          $encoder newPath $layer $type
        }
      }
      POINT { $encoder addPoint [lindex $item 1] [lindex $item 2] }
      POINT_EXT { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
      TECH_VIA { $encoder addTechVia [$tech findVia [lindex $item 1]] }
      RECT { $encoder addRect {*}[lrange $item 1 4] }
      default { utl::error FLW 992 "ECO wires: cannot encode $item on [$net getName]." }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $wire
}

# The text of a wire with every path of the given wire type (ROUTED or FIXED).
proc ::foil_eco_wire_type {text type} {
  set out {}
  foreach item $text {
    if {[lindex $item 0] eq "PATH"} { set item [lreplace $item 2 2 $type] }
    lappend out $item
  }
  return $out
}

# After detailed routing: every FIXED wire becomes ROUTED again, as the base layout has it. Each
# copy is decoded and compared with the wire that it replaces; any difference stops the run.
proc ::foil_eco_wires_release {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set text [foil_eco_wire_text $wire]
    if {[lsearch -index 2 -exact [lsearch -all -inline -index 0 -exact $text PATH] FIXED] < 0} continue
    set routed [foil_eco_wire_type $text ROUTED]
    odb::dbWire_destroy $wire
    set copy [foil_eco_wire_encode $routed $net]
    if {[foil_eco_wire_text $copy] ne $routed} {
      utl::error FLW 944 "ECO wires: the routed copy of [$net getName] differs from its fixed wire."
    }
    incr released
  }
  utl::info FLW 945 "ECO wires: $released fixed clock wires made ROUTED again."
  return $released
}

proc ::foil_eco_wires_restore {base_file halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]

  # Cells that the ECO added, moved or resized: their boxes, grown by the halo, in bins of
  # 10 um by 10 um.
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    set was [$base_block findInst [$inst getName]]
    if {$was ne "NULL" && [$was getLocation] eq [$inst getLocation]
        && [$was getOrient] eq [$inst getOrient]
        && [foil_eco_footprint [[$was getMaster] getName]] eq [foil_eco_footprint [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $grown x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j [list {*}$grown {*}[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }

  set restored 0
  set restored_clock 0
  set trunk_kept 0
  set pins_changed 0
  set near_change 0
  set base_nets 0
  set base_clock 0
  foreach base_net [$base_block getNets] {
    if {[$base_net isSpecial] || [$base_net getWire] eq "NULL"} continue
    incr base_nets
    set clock [expr {[$base_net getSigType] eq "CLOCK"}]
    incr base_clock $clock
    set net [$block findNet [$base_net getName]]
    if {$net eq "NULL"} { incr pins_changed; continue }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 993 "ECO wires: [$net getName] still has a wire."
    }
    # The same pins, each on a cell at its base place and footprint
    set same 1
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [$base_block findInst [$inst getName]]
      if {$was eq "NULL" || [$was getLocation] ne [$inst getLocation] || [$was getOrient] ne [$inst getOrient]
          || [foil_eco_footprint [[$was getMaster] getName]] ne [foil_eco_footprint [[$inst getMaster] getName]]} {
        set same 0
        break
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set base_pins {}
    foreach iterm [$base_net getITerms] {
      lappend base_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {!$same || [lsort $pins] ne [lsort $base_pins]
        || [llength [$net getBTerms]] != [llength [$base_net getBTerms]]} {
      incr pins_changed
      continue
    }
    set text [foil_eco_wire_text [$base_net getWire]]
    if {[lindex $text 0 0] eq "UNSUPPORTED"} {
      utl::error FLW 994 "ECO wires: [$base_net getName] holds opcode [lindex $text 0 1], which this copy does not encode."
    }
    # No changed cell near the wire's segments and vias on M1 to M3, where they meet the cells'
    # pins and the wires to them; a rectangle or a wire's width lies within the halo of them
    set boxes {}
    set layer ""
    set last {}
    foreach item $text {
      switch [lindex $item 0] {
        PATH { set layer [lindex $item 1]; set last {} }
        POINT - POINT_EXT {
          lassign $item - x y
          if {$layer in {M1 M2 M3}} {
            if {[llength $last]} {
              lassign $last x0 y0
              lappend boxes [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
            } else {
              lappend boxes [list $x $y $x $y]
            }
          }
          set last [list $x $y]
        }
      }
    }
    # A trunk of the clock tree (eco_shield.tcl) is held to the changed cells' own boxes, as the
    # clock nets were in bank-eco-fix-2, since the halo took clknet_0_clk_core (3,264 registers
    # below it) out in bank-eco-fix-7 and it was routed again beside other neighbors.
    set trunk [expr {$clock && [foil_eco_shield_is_trunk $net]}]
    incr trunk_kept $trunk
    set near 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      for {set i [expr {$x_min / $bin}]} {$i <= $x_max / $bin && !$near} {incr i} {
        for {set j [expr {$y_min / $bin}]} {$j <= $y_max / $bin && !$near} {incr j} {
          if {![dict exists $bins $i,$j]} continue
          foreach other [dict get $bins $i,$j] {
            if {$trunk} {
              lassign $other - - - - x0 y0 x1 y1
            } else {
              lassign $other x0 y0 x1 y1
            }
            if {$x0 <= $x_max && $x1 >= $x_min && $y0 <= $y_max && $y1 >= $y_min} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} break
    }
    if {$near} { incr near_change; incr trunk_kept -$trunk; continue }
    # A clock net's wire is given as FIXED, which the detailed router reads as a net that it
    # must not route again (it marks the net fixed); foil_eco_wires_release makes it ROUTED
    # after detailed routing.
    if {$clock} { set text [foil_eco_wire_type $text FIXED] }
    set wire [foil_eco_wire_encode $text $net]
    if {[foil_eco_wire_text $wire] ne $text} {
      utl::error FLW 995 "ECO wires: the copy of [$net getName] differs from the base wire."
    }
    incr restored
    incr restored_clock $clock
  }
  odb::dbDatabase_destroy $base_db
  utl::info FLW 996 "ECO wires: $base_nets routed nets in the base layout, $base_clock of them clock nets; $restored given their base wire back, $restored_clock of them clock nets ($trunk_kept trunks of the tree, held to the changed cells' own boxes); $pins_changed with a pin or cell changed and $near_change with a changed cell within $halo_um um routed from their guides."
  return [list $restored $restored_clock $pins_changed $near_change]
}
