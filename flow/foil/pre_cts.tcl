source $::env(FOIL_COMMON)/pre_cts.tcl

# PARTITION CLOCK PINS
# The tree builder would hang the partitions on a macro tree of their own, whose insertion
# misses their internal latency. Their clock pins come off the clock here and get branches of
# their own after the tree, timed from the latency in their views.
set block [ord::get_db_block]
set saved [open $::env(RESULTS_DIR)/partition_clock_pins.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk_core]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  puts $saved "[$inst getName]\t[[$pin getNet] getName]"
  $pin disconnect
}
close $saved

source [file join [file dirname [info script]] test_distribution.tcl]

# HELD INPUTS
# The flow's port buffering leaves out inputs under case analysis. Any such input other than a
# clock and the two test signals above, that something reads, gets a BUFx6f at its pin.
set held_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  set unbuffered 0
  foreach load $loads {
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} { incr unbuffered }
  }
  if {$unbuffered == 0} continue
  set buffer [odb::dbInst_create $block $held_master input_held_$held]
  set out [odb::dbNet_create $block [$net getName]_held]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 "Held input [$bterm getName]: input_held_$held drives its [llength $loads] loads."
  incr held
}
global_connect

# LONG PORT NETS
# Input port buffers drive nets of up to 230 um to the far partitions, and repair leaves the
# port buffers at their first size, so a BUFx2 reached 361 ps of slew at the slow corner. Each
# port buffer whose net spans over 100 um takes a BUFx6f, which the tree's legalization places.
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^input\d+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {($x1 - $x0) + ($y1 - $y0) > 100 * [$block getDbUnitsPerMicron]} {
    $inst swapMaster $port_buffer_master
    incr resized
  }
}
utl::info FLW 971 "Long port nets: $resized input port buffers resized to BUFx6f."
