# CLOCK TRUNK SHIELD FOR THE ECO FIX
# Sourced by eco_fix.tcl after the base wires are given back (eco_wires.tcl) and before detailed
# routing. In bank-eco-fix-7 the clock nets kept their base wires, yet the registers' mean clock
# arrival stood 1.58 ps later than in the base layout (scripts/clock_arrivals), mostly from the
# root: new ECO nets were routed on the next free tracks beside clk_core's kept M4 and M5 wires
# (eco_grant0_y 96 nm from its M5 trunk over 10 um), and its load rose from 10.33 fF to 10.65 fF.
# Here each kept clock net of the tree's upper levels (a net whose loads are all buffers and
# inverters, with more than 64 registers below it) gets routing obstructions beside its kept
# segments on M4 and above, where no cell has a pin: a strip on each side over the second to the
# fourth track from the wire (the first is closed by the net's rule), so that a net routed now
# keeps off the first four tracks. A strip leaves out the segment's last 0.3 um at each end and
# any stretch where another net's fixed wire, a supply wire, a pin of the bank or a macro lies,
# with 0.1 um to spare. A kept signal wire that runs in a strip loses its wire and is routed
# again from its guides. After routing, foil_eco_shield_release removes the obstructions.

proc ::foil_eco_shield_segments {wire} {
  # Segments of a wire as {layer x0 y0 x1 y1}, the layer followed through vias
  set tech [[[$wire getNet] getBlock] getTech]
  set out {}
  set layer ""
  set last {}
  foreach item [foil_eco_wire_text $wire] {
    switch [lindex $item 0] {
      PATH { set layer [lindex $item 1]; set last {} }
      POINT - POINT_EXT {
        lassign $item - x y
        if {[llength $last]} {
          lassign $last x0 y0
          if {$x0 != $x || $y0 != $y} { lappend out [list $layer $x0 $y0 $x $y] }
        }
        set last [list $x $y]
      }
      TECH_VIA {
        set via [$tech findVia [lindex $item 1]]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        # The via's landing on both layers, as a segment of no length
        if {[llength $last]} {
          lassign $last x y
          lappend out [list $bottom $x $y $x $y] [list $top $x $y $x $y]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return $out
}

# Registers downstream of a clock net, through buffers, inverters and clock gates
proc ::foil_eco_shield_registers {net} {
  if {[info exists ::foil_eco_shield_count($net)]} { return $::foil_eco_shield_count($net) }
  set ::foil_eco_shield_count($net) 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      incr count
    } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [foil_eco_shield_registers [$out getNet]]
        }
      }
    }
  }
  set ::foil_eco_shield_count($net) $count
  return $count
}

# A trunk: a clock net whose loads are all buffers and inverters, above 64 registers
proc ::foil_eco_shield_is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0 && [foil_eco_shield_registers $net] > 64}]
}

proc ::foil_eco_shield_create {} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set um [$block getDbUnitsPerMicron]
  set end_gap [expr {round(0.3 * $um)}]
  set spare [expr {round(0.1 * $um)}]
  set min_length [expr {round(1.0 * $um)}]
  set bin [expr {10 * $um}]

  # Strips beside the trunk nets' kept segments: {layer vertical along0 along1 across0 across1 net}
  set strips {}
  set trunks 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![foil_eco_shield_is_trunk $net]} continue
    set text [foil_eco_wire_text [$net getWire]]
    if {[lsearch -index 2 -exact [lsearch -all -inline -index 0 -exact $text PATH] FIXED] < 0} continue
    incr trunks
    set ndr [$net getNonDefaultRule]
    foreach segment [foil_eco_shield_segments [$net getWire]] {
      lassign $segment layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {[$layer getRoutingLevel] < 4} continue
      set vertical [expr {$x0 == $x1}]
      if {!$vertical && $y0 != $y1} continue
      set along0 [expr {$vertical ? min($y0, $y1) : min($x0, $x1)}]
      set along1 [expr {$vertical ? max($y0, $y1) : max($x0, $x1)}]
      if {$along1 - $along0 < $min_length + 2 * $end_gap} continue
      set centre [expr {$vertical ? $x0 : $y0}]
      set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
      if {$pitch <= 0} { set pitch [$layer getPitch] }
      # From midway between the first and second track to midway between the fourth and fifth
      set inner [expr {round(1.5 * $pitch)}]
      set outer [expr {round(4.5 * $pitch) - [$layer getWidth]}]
      foreach side {-1 1} {
        set a [expr {$centre + $side * $inner}]
        set b [expr {$centre + $side * $outer}]
        lappend strips [list $layer_name $vertical [expr {$along0 + $end_gap}] [expr {$along1 - $end_gap}] \
          [expr {min($a, $b)}] [expr {max($a, $b)}] [$net getName]]
      }
    }
  }

  # Shapes that a strip must leave room for, by layer and in bins: other nets' fixed wires,
  # supply wires, the bank's pins and macros
  set blockers [dict create]
  proc ::foil_eco_shield_add {blockersVar layer x0 y0 x1 y1 owner bin} {
    upvar $blockersVar blockers
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend blockers $layer,$i,$j [list $x0 $y0 $x1 $y1 $owner]
      }
    }
  }
  set kept_signal {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set text [foil_eco_wire_text [$net getWire]]
    set fixed [expr {[lsearch -index 2 -exact [lsearch -all -inline -index 0 -exact $text PATH] FIXED] >= 0}]
    if {!$fixed} { lappend kept_signal $net; continue }
    set half [expr {round(0.05 * $um)}]
    foreach segment [foil_eco_shield_segments [$net getWire]] {
      lassign $segment layer_name x0 y0 x1 y1
      foil_eco_shield_add blockers $layer_name [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$net getName] $bin
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        foil_eco_shield_add blockers [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] $bin
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        foil_eco_shield_add blockers [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName] $bin
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      foil_eco_shield_add blockers [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] $bin
    }
  }

  # Each strip, cut around the blockers that it meets (other than its own net's wire)
  set pieces {}
  foreach strip $strips {
    lassign $strip layer_name vertical along0 along1 across0 across1 owner
    if {$vertical} {
      set box [list $across0 $along0 $across1 $along1]
    } else {
      set box [list $along0 $across0 $along1 $across1]
    }
    lassign $box bx0 by0 bx1 by1
    set cuts {}
    for {set i [expr {($bx0 - $spare) / $bin}]} {$i <= ($bx1 + $spare) / $bin} {incr i} {
      for {set j [expr {($by0 - $spare) / $bin}]} {$j <= ($by1 + $spare) / $bin} {incr j} {
        if {![dict exists $blockers $layer_name,$i,$j]} continue
        foreach other [dict get $blockers $layer_name,$i,$j] {
          lassign $other x0 y0 x1 y1 name
          if {$name eq $owner} continue
          if {$x0 > $bx1 + $spare || $x1 < $bx0 - $spare || $y0 > $by1 + $spare || $y1 < $by0 - $spare} continue
          if {$vertical} {
            lappend cuts [list [expr {$y0 - $spare}] [expr {$y1 + $spare}]]
          } else {
            lappend cuts [list [expr {$x0 - $spare}] [expr {$x1 + $spare}]]
          }
        }
      }
    }
    set start $along0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $start} { lappend pieces [list $layer_name $vertical $start [expr {min($c0, $along1)}] $across0 $across1] }
      set start [expr {max($start, $c1)}]
      if {$start >= $along1} break
    }
    if {$start < $along1} { lappend pieces [list $layer_name $vertical $start $along1 $across0 $across1] }
  }

  # The obstructions, at least 1 um long each
  set ::foil_eco_shield_obstructions {}
  set length 0
  set piece_bins [dict create]
  foreach piece $pieces {
    lassign $piece layer_name vertical along0 along1 across0 across1
    if {$along1 - $along0 < $min_length} continue
    if {$vertical} {
      set rect [list $across0 $along0 $across1 $along1]
    } else {
      set rect [list $along0 $across0 $along1 $across1]
    }
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$rect]
    lappend ::foil_eco_shield_obstructions $obstruction
    incr length [expr {$along1 - $along0}]
    foil_eco_shield_add piece_bins $layer_name {*}$rect obstruction $bin
  }

  # Kept signal wires that run into an obstruction are routed again from their guides
  set bared 0
  foreach net $kept_signal {
    set hit 0
    foreach segment [foil_eco_shield_segments [$net getWire]] {
      lassign $segment layer_name x0 y0 x1 y1
      set sx0 [expr {min($x0, $x1)}]; set sx1 [expr {max($x0, $x1)}]
      set sy0 [expr {min($y0, $y1)}]; set sy1 [expr {max($y0, $y1)}]
      for {set i [expr {($sx0 - $spare) / $bin}]} {$i <= ($sx1 + $spare) / $bin && !$hit} {incr i} {
        for {set j [expr {($sy0 - $spare) / $bin}]} {$j <= ($sy1 + $spare) / $bin && !$hit} {incr j} {
          if {![dict exists $piece_bins $layer_name,$i,$j]} continue
          foreach other [dict get $piece_bins $layer_name,$i,$j] {
            lassign $other x0b y0b x1b y1b
            if {$x0b <= $sx1 + $spare && $x1b >= $sx0 - $spare && $y0b <= $sy1 + $spare && $y1b >= $sy0 - $spare} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr bared
    }
  }
  utl::info FLW 959 "ECO shield: $trunks kept trunk clock nets, [llength $::foil_eco_shield_obstructions] obstructions over [format %.1f [expr {double($length) / $um}]] um, $bared kept signal wires in them routed again."
  return [llength $::foil_eco_shield_obstructions]
}

proc ::foil_eco_shield_release {} {
  foreach obstruction $::foil_eco_shield_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 960 "ECO shield: [llength $::foil_eco_shield_obstructions] obstructions removed."
  set ::foil_eco_shield_obstructions {}
}
