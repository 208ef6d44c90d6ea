set level $env(CHECK_LEVEL)
set passed 0
set failed 0

# Items listed in signoff/pending as misses are reported as open.
set listed [split [expr {[info exists env(CHECK_LISTED)] ? $env(CHECK_LISTED) : ""}] "\n"]
set open 0

proc check {ok item detail} {
  global passed failed open listed level
  set is_listed [expr {$item in $listed}]
  if {$ok && $is_listed} {
    incr failed
    puts "FAIL $level $item: $detail, listed as a miss in signoff/pending but met"
  } elseif {$ok} {
    incr passed
    puts "PASS $level $item: $detail"
  } elseif {$is_listed} {
    incr open
    puts "OPEN $level $item: $detail (a listed miss, signoff/pending)"
  } else {
    incr failed
    puts "FAIL $level $item: $detail"
  }
}

proc report {item detail} {
  global level
  puts "INFO $level $item: $detail"
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc finish {} {
  global passed failed open level
  puts "check_targets $level: $passed passed, $failed failed, $open open"
  exit [expr {$failed > 0 || $passed == 0 ? 1 : ($open > 0 ? 3 : 0)}]
}

foreach name {CHECK_ODB CHECK_SDC CHECK_CHAINS} {
  if {![file exists $env($name)]} {
    check 0 "inputs" "$env($name) does not exist"
    finish
  }
}

# CELLS AND THRESHOLDS
read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr partitions [$master getName]
    continue
  }
  if {[physical_only $master]} continue
  incr cells
  set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
check [expr {$cells > 0 && 100.0 * $slvt / $cells <= 32.0}] "SLVT share" \
  [format "%d of %d cells, %.1f%%, at most 32%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts "FIGURE $level cells $cells slvt $slvt"
dict for {name count} $partitions {
  puts "FIGURE $level instances $name $count"
}

# UTILIZATION
# Logic cells over the core left by the macros and their row halos, as the floorplans are sized.
proc utilization {block halo} {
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
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  return [expr {100.0 * $cells / (($x1 - $x0) * ($y1 - $y0) - $macros)}]
}

if {$level ne "foil"} {
  set halo $env(CHECK_HALO)
  if {![string is double -strict $halo]} {
    check 0 "utilization" "no macro row halo in the flow settings"
  } elseif {![file exists $env(CHECK_START_ODB)]} {
    check 0 "utilization" "$env(CHECK_START_ODB) does not exist"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $env(CHECK_START_ODB)
    set start [utilization [[$start_db getChip] getBlock] $halo]
    set final [utilization $block $halo]
    check [expr {$start > 0 && $final > 0}] "utilization" [format \
      "%.1f%% at the start of placement (%s), %.1f%% in %s, outside the macros and their %s um halos" \
      $start [file tail $env(CHECK_START_ODB)] $final [file tail $env(CHECK_ODB)] $halo]
  }
}

# SCAN CHAIN LENGTHS
# The chain list of this level's own chains, as stitched
set lengths {}
set unparsed 0
set chain_file [open $env(CHECK_CHAINS)]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  if {![regexp {^(\d+)\t(\d+)\t\S+$} $line -> chain position]} {
    incr unparsed
    continue
  }
  dict incr lengths $chain
}
close $chain_file
if {$header ne "chain\tposition\tinstance" || $unparsed || ![dict size $lengths]} {
  check 0 "scan chain list" "$env(CHECK_CHAINS): header '$header', $unparsed unparsed lines, [dict size $lengths] chains"
} else {
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  set over_limit [dict keys [dict filter $lengths script {chain length} {expr {$length > 350}}]]
  set over_plan [dict keys [dict filter $lengths script {chain length} {expr {$length > 330}}]]
  check [expr {![llength $over_limit]}] "scan chain lengths" \
    "[dict size $lengths] chains, longest $longest, at most 350; over: [expr {[llength $over_limit] ? $over_limit : "none"}]"
  check [expr {![llength $over_plan]}] "scan chain plan" \
    "longest $longest, planned at most 330 to leave room for ECO flops; over: [expr {[llength $over_plan] ? $over_plan : "none"}]"
}

# PLAIN CHANNELS
# Neighbouring partitions that face each other with nothing between them. The gap that holds
# W/3 is the spine, a column of top logic and the keep-out. Every other gap is a plain channel.
if {$level eq "foil"} {
  lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set third [expr {$die_x0 + ($die_x1 - $die_x0) / 3.0}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set boxes [$inst getName] [box_um $block [$inst getBBox]]
    }
  }
  set channels 0
  set names [lsort [dict keys $boxes]]
  foreach a $names {
    foreach b $names {
      if {[string compare $a $b] >= 0} continue
      lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $b] bx0 by0 bx1 by1
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$overlap_y > 0 && $overlap_x <= 0} {
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        set spine [expr {[lindex $gap 0] <= $third && $third <= [lindex $gap 2]}]
      } elseif {$overlap_x > 0 && $overlap_y <= 0} {
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        set spine 0
      } else {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set blocked 0
      foreach c $names {
        if {$c eq $a || $c eq $b} continue
        lassign [dict get $boxes $c] cx0 cy0 cx1 cy1
        if {$cx0 < $gx1 && $gx0 < $cx1 && $cy0 < $gy1 && $gy0 < $cy1} { set blocked 1 }
      }
      if {$blocked} continue
      set width [expr {$overlap_x > 0 ? $gy1 - $gy0 : $gx1 - $gx0}]
      set span [format "%.2f to %.2f um %s" \
        [expr {$overlap_x > 0 ? $gy0 : $gx0}] [expr {$overlap_x > 0 ? $gy1 : $gx1}] [expr {$overlap_x > 0 ? "in y" : "in x"}]]
      if {$spine} {
        report "spine" [format "%s to %s, %s: %.2f um wide" $a $b $span $width]
      } else {
        incr channels
        check [expr {$width <= 12.005}] "plain channel $a to $b" [format "%s, %.2f um, at most 12" $span $width]
      }
    }
  }
  check [expr {$channels > 0}] "plain channels" "$channels found between [llength $names] partitions"
}

# KEEP-OUT WIRES
# Routed wires on M1 to M4 inside the monitor's 20 x 20 um keep-out at W/3 and H - H/4. The
# floorplan check looks at the placed top, before there are routed wires to find.
if {$level eq "foil"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre_x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 3.0}]
  set centre_y [expr {[$die yMax] - ([$die yMax] - [$die yMin]) / 4.0}]
  set keep_out [list [expr {$centre_x - 10 * $dbu}] [expr {$centre_y - 10 * $dbu}] \
    [expr {$centre_x + 10 * $dbu}] [expr {$centre_y + 10 * $dbu}]]
  set lower {M1 M2 M3 M4}
  set inside {}
  set decoder [odb::dbWireDecoder]
  set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set routed 0
  foreach net [$block getNets] {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $lower} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      set layer ""
      set last ""
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_ops} {
          set layer [$decoder getLayer]
          if {$op ni [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} { set last "" }
        } elseif {$op in $point_ops} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$last ne "" && [$layer getName] in $lower} {
            set half [expr {[$layer getWidth] / 2}]
            lassign $last x0 y0
            lassign $point x1 y1
            lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
              [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
          }
          set last $point
        } elseif {$op == $odb::dbWireDecoder_RECT && $last ne "" && [$layer getName] in $lower} {
          # A patch is given relative to the last point and is a few tracks wide, so that
          # point with a track of margin stands for it.
          set margin [$layer getPitch]
          lassign $last x0 y0
          lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x0 + $margin}] [expr {$y0 + $margin}]]
        }
      }
    }
    lassign $keep_out kx0 ky0 kx1 ky1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $kx1 && $kx0 < $bx1 && $by0 < $ky1 && $ky0 < $by1} {
        lappend inside [$net getName]
        break
      }
    }
  }
  check [expr {$routed > 0 && ![llength $inside]}] "keep-out free of M1 to M4 wires" [format \
    "%d nets cross %.2f %.2f %.2f %.2f on M1 to M4, of %d routed nets %s" [llength $inside] \
    {*}[lmap value $keep_out {expr {$value / double($dbu)}}] $routed [lrange $inside 0 4]]
}

# CLOCKS AT SS
# Latency and skew are reported, and only their presence is checked: the specification bounds
# neither, and sign-off times the paths that they shift.
foreach library $env(CHECK_LIBS) {
  read_liberty $library
}
read_sdc $env(CHECK_SDC)
if {[file exists $env(CHECK_SPEF)]} {
  read_spef $env(CHECK_SPEF)
  set parasitics "extracted, [file tail $env(CHECK_SPEF)]"
} else {
  source $env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement, since [file tail $env(CHECK_SPEF)] does not exist"
}
set_propagated_clock [all_clocks]
report "parasitics" $parasitics

# report_clock_latency and report_clock_skew print nothing with -clocks in this version, so the
# reports of all clocks are split at their "Clock" lines.
proc sections {text} {
  set found {}
  foreach part [lrange [regexp -all -inline -indices -line {^Clock \S+$} $text] 0 end] {
    lappend found [lindex $part 0]
  }
  set result {}
  for {set i 0} {$i < [llength $found]} {incr i} {
    set begin [lindex $found $i]
    set end [expr {$i + 1 < [llength $found] ? [lindex $found [expr {$i + 1}]] - 1 : "end"}]
    set section [string range $text $begin $end]
    regexp {^Clock (\S+)} $section -> name
    dict set result $name $section
  }
  return $result
}

with_output_to_variable latency_text { report_clock_latency -digits 1 }
with_output_to_variable setup_text { report_clock_skew -setup -digits 1 }
with_output_to_variable hold_text { report_clock_skew -hold -digits 1 }
set latency [sections $latency_text]
set setup [sections $setup_text]
set hold [sections $hold_text]

set means {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  if {![dict exists $latency $clock] || ![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} \
      [dict get $latency $clock] -> low high skew]} {
    check 0 "clock $clock" "report_clock_latency gave no rise latency"
    continue
  }
  set pins [regexp -all -inline -line {network latency (\S+)$} [dict get $latency $clock]]
  set earliest [expr {[llength $pins] >= 4 ? [lindex $pins 1] : "unknown"}]
  set latest [expr {[llength $pins] >= 4 ? [lindex $pins 3] : "unknown"}]
  set setup_skew none
  set hold_skew none
  if {[dict exists $setup $clock]} { regexp {([-\d.]+) setup skew} [dict get $setup $clock] -> setup_skew }
  if {[dict exists $hold $clock]} { regexp {([-\d.]+) hold skew} [dict get $hold $clock] -> hold_skew }
  report "clock $clock" "insertion delay $low ps at $earliest to $high ps at $latest, skew $skew ps; setup skew $setup_skew ps and hold skew $hold_skew ps with uncertainty"
  dict set means $clock [expr {($low + $high) / 2.0}]
}
check [expr {[dict size $means] > 0}] "clocks" "[dict size $means] clocks with a propagated tree"
if {[dict exists $means clk_core] && [dict exists $means clk_axi]} {
  report "clock balance" [format "clk_axi mean insertion delay %.1f ps against clk_core %.1f ps" \
    [dict get $means clk_axi] [dict get $means clk_core]]
}

finish
