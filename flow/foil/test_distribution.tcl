# TEST SIGNAL DISTRIBUTION
# test_mode and scan_en each reach all five partitions from one pin on the south edge. Left to
# the flow, test_mode kept one port buffer for the whole 290 um net (350 ps of slew at the slow
# corner), so each gets a planned tree here: a buffer at the pin, repeaters at most 60 um apart
# along the channels, and one buffer at each partition pin group. The top's own loads of
# scan_en stay on the tree that repair built for them.

# The hook runs inside a proc, so what the procs below share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::foil_test_dbu $dbu
set ::foil_test_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::foil_test_step [expr {60 * $dbu}]
set group_radius [expr {40 * $dbu}]

set ::foil_test_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::foil_test_partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_partition {x y} {
  set halo [expr {2 * $::foil_test_dbu}]
  foreach box $::foil_test_partitions {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} { return 1 }
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed BUFx6f named NAME at (x, y), driving a new net NAME_out.
proc add_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::foil_test_buffer $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# The corners and repeater points of an L path from (x0, y0) to (x1, y1), with the corner
# taken so that no repeater falls inside a partition.
proc path_points {x0 y0 x1 y1} {
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner xc yc
    set length [expr {abs($yc - $y0) + abs($xc - $x0) + abs($y1 - $yc) + abs($x1 - $xc)}]
    set count [expr {int(ceil(double($length) / $::foil_test_step)) - 1}]
    set points {}
    set blocked 0
    for {set i 1} {$i <= $count} {incr i} {
      set distance [expr {double($length) * $i / ($count + 1)}]
      set first [expr {abs($yc - $y0) + abs($xc - $x0)}]
      if {$distance <= $first} {
        set fraction [expr {$first > 0 ? $distance / $first : 0}]
        set x [expr {$x0 + ($xc - $x0) * $fraction}]
        set y [expr {$y0 + ($yc - $y0) * $fraction}]
      } else {
        set rest [expr {$length - $first}]
        set fraction [expr {($distance - $first) / $rest}]
        set x [expr {$xc + ($x1 - $xc) * $fraction}]
        set y [expr {$yc + ($y1 - $yc) * $fraction}]
      }
      if {[inside_partition $x $y]} { set blocked 1 }
      lappend points [list $x $y]
    }
    if {!$blocked} { return $points }
  }
  utl::error FLW 975 "No L path from ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) to\
    ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]) keeps its repeaters out of the partitions."
}

# The partition pins under a net, through the buffers that repair put in
proc partition_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend loads {*}[partition_loads $output] }
    }
  }
  return $loads
}

foreach port {test_mode scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 976 "No port $port." }
  set net [$bterm getNet]

  # scan_en keeps the top's own loads on repair's tree, test_mode has no tree
  if {$port eq "scan_en"} {
    set loads [partition_loads $net]
  } else {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }

  # Pin groups, nearest the port first
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {[$box yMax] + 2 * $dbu}]
  set groups {}
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($gx - $x) + abs($gy - $y) < $group_radius} {
        lappend members $iterm
        set n [llength $members]
        lset groups $g [list [expr {($gx * ($n - 1) + $x) / $n}] [expr {($gy * ($n - 1) + $y) / $n}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }
  set groups [lsort -command [list apply {{px py a b} {
    set da [expr {abs([lindex $a 0] - $px) + abs([lindex $a 1] - $py)}]
    set db [expr {abs([lindex $b 0] - $px) + abs([lindex $b 1] - $py)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $port_x $port_y] $groups]

  # A top load inside a partition group's box stays with that group; the rest join the nearest.
  foreach iterm $loads { $iterm disconnect }

  # Root, then hubs chained from the port along the channels
  set source [add_buffer ${port}_root $port_x $port_y $net]
  set from_x $port_x
  set from_y $port_y
  set hub 0
  set repeaters 0
  foreach group $groups {
    lassign $group gx gy members
    if {[inside_partition $gx $gy]} {
      # A single pin on a partition edge: its hub goes just outside that edge.
      set gy [expr {$gy - 3 * $dbu}]
      if {[inside_partition $gx $gy]} { set gy [expr {$gy + 6 * $dbu}] }
    }
    foreach point [path_points $from_x $from_y $gx $gy] {
      lassign $point x y
      set source [add_buffer ${port}_repeater_$repeaters $x $y $source]
      incr repeaters
    }
    set output [add_buffer ${port}_hub_$hub $gx $gy $source]
    foreach iterm $members { $iterm connect $output }
    utl::info FLW 977 "$port hub $hub at ([expr {$gx / double($dbu)}], [expr {$gy / double($dbu)}]) drives [llength $members] pins."
    set source $output
    set from_x $gx
    set from_y $gy
    incr hub
  }
  utl::info FLW 978 "$port: [llength $loads] loads in $hub groups, $repeaters repeaters."
}
