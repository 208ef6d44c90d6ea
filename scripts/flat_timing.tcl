set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set root $env(FLAT_ROOT)
set report [open $env(FLAT_REPORT) w]

proc fail {text} {
  global report mode corner
  puts "flat_timing: FAIL $mode $corner: $text"
  puts $report "FAIL $text"
  close $report
  exit 1
}

# The sign-off's parasitics name flat cells whose names hold slashes with a divider of '|'.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set result [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$result} { fail "read_spef $file: $message" }
}

# NETLISTS
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
# Each level's sign-off run by its name: foil, foil_bank and foil_tag, or a revision's own
array set run [list foil $env(FLAT_TOP) foil_bank $env(FLAT_BANK) foil_tag $env(FLAT_TAG)]
foreach level {foil_bank foil_tag foil} {
  if {[catch {read_verilog $root/$run($level)/layout/final.v} message]} { fail "read_verilog $level: $message" }
}
if {[catch {link_design foil} message]} { fail "link_design: $message" }

# PARASITICS
# The top's own, then each partition's under its instance path.
read_parasitics $root/$run(foil)/parasitics/$corner.spef
set blocks 0
foreach master {foil_bank foil_tag} {
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    read_parasitics $root/$run($master)/parasitics/$corner.spef -path [get_full_name $cell]
    incr blocks
  }
}
if {$blocks != 5} { fail "found $blocks partition instances, not 5" }

# CONSTRAINTS
# The top's mode SDC with the tree built, and the partitions' 10% on the SRAMs' typical-only
# Liberty, which their own SDCs set.
set ::clock_tree_built 1
if {[catch {source $env(FLAT_SDC)} message]} { fail "SDC $env(FLAT_SDC): $message" }
set srams [get_lib_cells -quiet {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_128x64}]
if {[llength $srams] != 3} { fail "SRAM Liberty cells not found" }
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_propagated_clock [all_clocks]

# ANNOTATION
# Every loaded net must carry parasitics. Drivers of unloaded nets (unread SRAM bits and
# ports, the tree's dummy loads, tie cells) have none, as in sign-off.
# A port's net has the port's name, since the timer gives a port pin no net.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return 0 }
  } else {
    set net [get_nets -quiet $name]
    if {![llength $net]} { return 1 }
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { incr loads }
  }
  return [expr {$loads > 0}]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed parasitic annotation report"
}
set section ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  if {$section eq "none" && [regexp {^ (\S+)$} $line -> driver] && [loaded $driver]} { lappend missing $driver }
}
puts "loaded nets without parasitics: [llength $missing] [lrange $missing 0 19]"
if {[llength $missing] || $partial} {
  fail "[llength $missing] loaded nets without parasitics ([lrange $missing 0 4]) and $partial partially annotated"
}

# SLACK
# In ps, from the timer itself; an endless slack means no path was timed.
proc figure {command side} {
  set value [expr {[sta::$command $side] * 1e12}]
  if {![string is double -strict $value] || abs($value) > 1e6} { fail "$command $side gave $value ps" }
  return [format %.1f $value]
}
set setup_wns [figure worst_slack_cmd max]
set setup_tns [figure total_negative_slack_cmd max]
set hold_wns [figure worst_slack_cmd min]
set hold_tns [figure total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# SLEW AND LOAD ACROSS THE BOUNDARIES
# The partitions' views carry no limits on their pins, so a wire from one level into another is
# held to the kit's limits only here, at the first cell behind the pin.
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$slews || $loads} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

set verdict [expr {$setup_wns < 0 || $hold_wns < 0 || $slews || $loads ? "FAIL" : "PASS"}]
puts $report "FLAT $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns slew $slews load $loads $verdict"
close $report
exit [expr {$verdict ne "PASS"}]
