source $::env(FOIL_COMMON)/post_cts.tcl

# REGISTER FILE CLOCK BUFFERS
# A register file's clock pin on the nearest leaf lengthened that leaf's wire by up to 20 um:
# five flops on two lane 0 leaves then saw 73 ps of clock slew at the typical corner against
# 60. Each file gets a buffer of its own instead, a twin of that leaf's buffer on the same
# input net, so that its arrival stays level with the leaf's flops.

set block [ord::get_db_block]
set saved [open $::env(RESULTS_DIR)/sram_clock_pins.txt r]
set count 0
while {[gets $saved line] >= 0} {
  lassign [split $line "\t"] name pin root
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set leaf [$iterm getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} {
    utl::error FLW 941 "Register file clock: no driver on [$leaf getName] for $name/$pin."
  }
  set source [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_regfile_$count]
  set net [odb::dbNet_create $block clknet_regfile_$count]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  # just outside the file's edge nearest its pin; legalization takes it to a row
  set pin_box [$iterm getBBox]
  set file_box [$inst getBBox]
  set x [expr {[$pin_box xMin] - [$file_box xMin] < [$file_box xMax] - [$pin_box xMax]
                ? [$file_box xMin] - 1500 - [[$driver getMaster] getWidth] : [$file_box xMax] + 1500}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "Register file clock: $name/$pin on clkbuf_regfile_$count from [$source getName]."
  incr count
}
close $saved

detailed_placement
check_placement -verbose
source $::env(FOIL_COMMON)/supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
