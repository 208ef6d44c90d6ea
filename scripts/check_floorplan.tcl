source [file join [file dirname [info script]] .. flow foil plan.tcl]

set passed 0
set failed 0

# Items listed in signoff/pending as misses are reported as open.
set listed [split [expr {[info exists env(CHECK_LISTED)] ? $env(CHECK_LISTED) : ""}] "\n"]
set open 0
set seen {}

proc check {ok item detail} {
  global passed failed open listed seen
  lappend seen $item
  set is_listed [expr {$item in $listed}]
  if {$ok && $is_listed} {
    incr failed
    puts "FAIL $item: $detail, listed as a miss in signoff/pending but met"
  } elseif {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } elseif {$is_listed} {
    incr open
    puts "OPEN $item: $detail (a listed miss, signoff/pending)"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Box a covers box b, with each edge at most tolerance outside it.
proc covers {a b tolerance} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  foreach low [list [expr {$bx0 - $ax0}] [expr {$by0 - $ay0}] [expr {$ax1 - $bx1}] [expr {$ay1 - $by1}]] {
    if {$low < -0.001 || $low > $tolerance} { return 0 }
  }
  return 1
}

proc open_block {path} {
  if {![file exists $path]} { error "$path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
  return $number
}

# UTILIZATION
# Logic cells, without taps, over the core that the macros and their row halos leave, as the
# partitions' floorplans are sized.
proc check_utilization {level block halo target tolerance} {
  lassign [box_um $block [$block getCoreArea]] x0 y0 x1 y1
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_um $block [$inst getBBox]] mx0 my0 mx1 my1
      set width [expr {min($mx1 + $halo, $x1) - max($mx0 - $halo, $x0)}]
      set height [expr {min($my1 + $halo, $y1) - max($my0 - $halo, $y0)}]
      set macros [expr {$macros + $width * $height}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set cells [expr {$cells + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set percent [expr {100.0 * $cells / (($x1 - $x0) * ($y1 - $y0) - $macros)}]
  check [expr {abs($percent - $target) <= $tolerance}] "$level utilization" \
    [format "%.1f%% of the core outside the macros and their %s um halos, target %s%% within %s points" \
      $percent $halo $target $tolerance]
}

# MACROS FACE THEIR LOGIC
# The side of a macro is the direction from its centre to the mean of its signal pins, and the
# cells it connects to must lie on that side.
proc check_macro_sides {level block} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    set cell_x 0.0
    set cell_y 0.0
    set cells 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set box [box_um $block [$iterm getBBox]]
      set pin_x [expr {$pin_x + ([lindex $box 0] + [lindex $box 2]) / 2.0}]
      set pin_y [expr {$pin_y + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
      incr pins
      foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} continue
        lassign [box_um $block [$cell getBBox]] cx0 cy0 cx1 cy1
        set cell_x [expr {$cell_x + ($cx0 + $cx1) / 2.0}]
        set cell_y [expr {$cell_y + ($cy0 + $cy1) / 2.0}]
        incr cells
      }
    }
    set name "$level [$inst getName]"
    if {!$pins || !$cells} {
      check 0 "$name faces its logic" "no connected signal pins"
      continue
    }
    set dx [expr {($pin_x / $pins - $centre_x) / ($x1 - $x0)}]
    set dy [expr {($pin_y / $pins - $centre_y) / ($y1 - $y0)}]
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx < 0 ? "west" : "east"}]
      set ok [expr {($cell_x / $cells - $centre_x) * $dx > 0}]
    } else {
      set side [expr {$dy < 0 ? "south" : "north"}]
      set ok [expr {($cell_y / $cells - $centre_y) * $dy > 0}]
    }
    check $ok "$name faces its logic" [format "%s, pins on the %s side, its %d cells centred at %.1f %.1f" \
      [$inst getOrient] $side $cells [expr {$cell_x / $cells}] [expr {$cell_y / $cells}]]
  }
}

# PARTITION PINS
# Bank pins lie on the south edge, in its western 60%.
proc check_bank_pins {label width height pins} {
  set bad {}
  foreach {name box} $pins {
    lassign $box x0 y0 x1 y1
    if {$y0 > 1.0 || $x1 > 0.6 * $width} { lappend bad $name }
  }
  check [expr {[llength $pins] > 0 && ![llength $bad]}] "$label pins on the south edge near the west corner" \
    "[expr {[llength $pins] / 2}] pins, [llength $bad] elsewhere [lrange $bad 0 3]"
}

proc block_pins {block} {
  set pins {}
  lassign [box_um $block [$block getDieArea]] dx0 dy0
  foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    lassign [box_um $block [$term getBBox]] x0 y0 x1 y1
    lappend pins [$term getName] [list [expr {$x0 - $dx0}] [expr {$y0 - $dy0}] [expr {$x1 - $dx0}] [expr {$y1 - $dy0}]]
  }
  return $pins
}

proc master_pins {block master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend pins [$mterm getName] [box_um $block $shape]
  }
  return $pins
}

# LAYERS
proc check_layers {level block top_signal top_supply setting} {
  check [expr {$setting eq $top_signal}] "$level signal layers" "MAX_ROUTING_LAYER is $setting, planned $top_signal"
  set highest 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set highest [expr {max($highest, [layer_number [[$wire getTechLayer] getName]])}]
      }
    }
  }
  check [expr {"M$highest" eq $top_supply}] "$level supply layers" "grid up to M$highest, planned up to $top_supply"
}

# SCAN CHAINS
proc is_flop {inst} {
  return [string match "SDF*" [[$inst getMaster] getName]]
}

proc single_output {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} { lappend outputs $iterm } elseif {[$iterm isInputSignal]} { incr inputs }
  }
  if {$inputs == 1 && [llength $outputs] == 1} { return [lindex $outputs 0] }
  return ""
}

# The next stage of a chain: a scan input on this net, or the chain's output port, through
# up to eight buffers and inverters, since repair strings repeaters from the south-edge scan pins.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_flop [$iterm getInst]]} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { return [list port [$term getName]] }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set out [single_output [$iterm getInst]]
      if {$out eq "" || [is_flop [$iterm getInst]] || [$out getNet] eq "NULL"} continue
      set found [next_stage [$out getNet] [expr {$depth + 1}]]
      if {[lindex $found 0] ne "none"} { return $found }
    }
  }
  return [list none {}]
}

# A chain input that runs to a partition's pin belongs to that partition's own chain.
proc partition_input {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    set out [single_output $inst]
    if {$depth < 8 && $out ne "" && [$out getNet] ne "NULL" && [partition_input [$out getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "unclocked" }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL"} { return [[$driver getMaster] getName] }
    set iterm $next
  }
  return "deep"
}

proc check_chains {level block limit planned} {
  set chains 0
  foreach term [lsort -dictionary [lmap t [$block getBTerms] {$t getName}]] {
    if {![string match "scan_in*" $term]} continue
    set net [[$block findBTerm $term] getNet]
    if {$net eq "NULL"} continue
    if {[partition_input $net 0]} continue
    set stage [next_stage $net 0]
    set flops 0
    set domains {}
    set end "open"
    while {[lindex $stage 0] eq "flop" && $flops <= 4 * $limit} {
      set flop [lindex $stage 1]
      incr flops
      dict set domains [clock_root $flop] 1
      set output [$flop findITerm QN]
      if {$output eq "NULL"} { set output [$flop findITerm Q] }
      if {[$output getNet] eq "NULL"} break
      set stage [next_stage [$output getNet] 0]
    }
    if {[lindex $stage 0] eq "port"} { set end [lindex $stage 1] }
    if {$flops} { incr chains }
    set ok [expr {$flops > 0 && $flops <= $limit && [dict size $domains] == 1 && $end ne "open"}]
    set note [expr {$flops > $planned ? ", above the planned $planned" : ""}]
    check $ok "$level chain $term" "$flops flops to $end, clocks [dict keys $domains]$note"
  }
  check [expr {$chains > 0}] "$level scan chains" "$chains chains stitched in this level"
}

# TOP FLOORPLAN
proc check_top {block} {
  set tolerance 0.2
  lassign [box_um $block [$block getDieArea]] dx0 dy0 width height
  set aspect [expr {$width / $height}]
  check [expr {$aspect >= 1.5 && $aspect <= 1.7}] "foil outline" [format "%.3f x %.3f um, %.2f:1" $width $height $aspect]

  set banks {}
  set tag ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "foil_bank" && [regexp {(\d+)\D*$} [$inst getName] -> bank]} { dict set banks $bank $inst }
    if {$master eq "foil_tag"} { set tag $inst }
  }
  check [expr {[dict size $banks] == 4 && $tag ne ""}] "foil partitions" "[dict size $banks] banks, tag [expr {$tag ne "" ? [$tag getName] : "missing"}]"
  if {[dict size $banks] != 4 || $tag eq ""} return

  # Orientations and places
  set third [expr {$width / 3.0}]
  foreach {bank orient column row} {0 MY west north 1 R0 east north 2 R180 west south 3 MX east south} {
    set inst [dict get $banks $bank]
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set at_column [expr {$x1 <= $third ? "west" : ($x0 >= $third ? "east" : "spine")}]
    set at_row [expr {$y0 >= $height / 2.0 ? "north" : ($y1 <= $height / 2.0 ? "south" : "middle")}]
    check [expr {[$inst getOrient] eq $orient && $at_column eq $column && $at_row eq $row}] \
      "foil bank $bank orientation" "[$inst getName] [$inst getOrient] $at_row-$at_column, planned $orient $row-$column"
    set box($bank) [list $x0 $y0 $x1 $y1]
  }
  # Flush: only the core margin and the strip for the engine wires lie east of it.
  lassign [box_um $block [$tag getBBox]] tx0 ty0 tx1 ty1
  set flush [expr {$foil_plan::margin + $foil_plan::strip + 0.054}]
  check [expr {[$tag getOrient] eq "R0" && $width - $tx1 <= $flush}] "foil tag partition on the east edge" \
    [format "%s %s, %.2f um from the east edge, at most %.2f" [$tag getName] [$tag getOrient] [expr {$width - $tx1}] $flush]

  # Channels
  set spine_x0 [lindex $box(0) 2]
  set spine_x1 [lindex $box(1) 0]
  set centre [expr {($spine_x0 + $spine_x1) / 2.0}]
  check [expr {abs($centre - $third) <= 0.5 && $spine_x1 - $spine_x0 >= 30.0}] "foil spine" \
    [format "%.2f to %.2f um, centred %.2f um from W/3" $spine_x0 $spine_x1 [expr {$centre - $third}]]
  foreach {label gap} [list \
      "middle channel west" [expr {[lindex $box(0) 1] - [lindex $box(2) 3]}] \
      "middle channel east" [expr {[lindex $box(1) 1] - [lindex $box(3) 3]}]] {
    check [expr {$gap > 0 && $gap <= 12.0 + $tolerance}] "foil $label" [format "%.2f um, at most 12" $gap]
  }

  # East of banks 1 and 3, up to the tag partition
  set east_bank [expr {max([lindex $box(1) 2], [lindex $box(3) 2])}]
  set gap [expr {$tx0 - $east_bank}]
  check [expr {$gap > 0 && $gap <= 12.0 + $tolerance}] "foil channel from bank 1 to the tag partition" \
    [format "%.2f um, at most 12" $gap]

  # Monitor keep-out
  # Its edges may lie up to a row outside the planned square, on the site and row grid.
  set row 0.3
  set half 10.0
  set planned [list [expr {$third - $half}] [expr {0.75 * $height - $half}] [expr {$third + $half}] [expr {0.75 * $height + $half}]]
  set found 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um $block [$blockage getBBox]] $planned $row]} { set found 1 }
  }
  check $found "foil keep-out placement blockage" [format "%.2f %.2f %.2f %.2f" {*}$planned]
  foreach layer {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [covers [box_um $block $shape] $planned $row]} { set found 1 }
    }
    check $found "foil keep-out $layer routing blockage" "present"
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um $block [$inst getBBox]] $planned]} { lappend inside [$inst getName] }
  }
  check [expr {![llength $inside]}] "foil keep-out free of cells" "[llength $inside] cells inside [lrange $inside 0 3]"
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[layer_number [[$wire getTechLayer] getName]] <= 4 && [overlaps [box_um $block $wire] $planned]} { incr wires }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[layer_number [[$shape getTechLayer] getName]] <= 4 && [overlaps [box_um $block $shape] $planned]} { incr wires }
      }
    }
  }
  check [expr {!$wires}] "foil keep-out free of wires below M5" "$wires shapes on M1 to M4"

  # Pin sides
  set sides {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[string match rast* $name]} { set side west } elseif {[string match eng* $name]} { set side east } else { set side south }
    lassign [box_um $block [$term getBBox]] x0 y0 x1 y1
    set at [expr {$x0 <= $dx0 + $tolerance ? "west" : ($x1 >= $width - $tolerance ? "east" : ($y0 <= $dy0 + $tolerance ? "south" : ($y1 >= $height - $tolerance ? "north" : "inside")))}]
    dict lappend sides "$side $at" $name
  }
  dict for {key names} $sides {
    lassign $key side at
    check [expr {$side eq $at}] "foil pins planned $side" "[llength $names] on the $at edge, [lrange $names 0 2]"
  }

  # Partition abstracts
  set bank_master [[dict get $banks 0] getMaster]
  check_bank_pins "foil_bank abstract" [um $block [$bank_master getWidth]] [um $block [$bank_master getHeight]] \
    [master_pins $block $bank_master]
  foreach master [list $bank_master [$tag getMaster]] {
    set highest 0
    set supply {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
          set highest [expr {max($highest, [layer_number $layer])}]
          if {[$mterm getSigType] in {POWER GROUND}} { dict set supply $layer 1 }
        }
      }
    }
    check [expr {$highest <= 6 && [dict keys $supply] eq "M6"}] "[$master getName] abstract layers" \
      "pins up to M$highest, supply pins on [dict keys $supply]"
  }
}

# MAIN
set settings [dict create {*}$env(CHECK_SETTINGS)]
set limit 350
set planned 330

if {[info exists env(CHECK_TOP)] && $env(CHECK_TOP) ne ""} {
  set block [open_block $env(CHECK_TOP)]
  check_top $block
  check_layers foil $block M7 M9 [dict get $settings foil.MAX_ROUTING_LAYER]
  check_chains foil $block $limit $planned
}

foreach {level path} $env(CHECK_PARTITIONS) {
  set block [open_block $path]
  set halo [dict get $settings $level.MACRO_ROWS_HALO_X]
  if {![string is double -strict $halo]} { set halo 0.0 }
  check_utilization $level $block $halo 53 3
  check_macro_sides $level $block
  check_layers $level $block M6 M6 [dict get $settings $level.MAX_ROUTING_LAYER]
  if {$level eq "foil_bank"} {
    lassign [box_um $block [$block getDieArea]] x0 y0 x1 y1
    check_bank_pins "foil_bank" [expr {$x1 - $x0}] [expr {$y1 - $y0}] [block_pins $block]
  }
  check_chains $level $block $limit $planned
}

foreach item $listed {
  if {$item ne "" && $item ni $seen} {
    incr failed
    puts "FAIL $item: listed in signoff/pending, but no such check ran"
  }
}

puts "check_floorplan: $passed passed, $failed failed, $open open"
exit [expr {$failed > 0 || $passed == 0 ? 1 : ($open > 0 ? 3 : 0)}]
