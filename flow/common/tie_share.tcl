set block [ord::get_db_block]

# SHARED TIE CELLS AT THE MACROS
# The register files take their write mask and unused data bits from constants, and the flow
# gives each of those pins a tie cell of its own. Along a pin edge that is over a hundred cells in
# the rows that also hold the macro's hold buffers, so the pins of one macro share a tie cell in
# groups of ::foil_tie_group, taken in order along the edge.
set ::foil_tie_group 16
set shared 0
set removed 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set tied [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^TIE(HI|LO)} $master -> value]} continue
    set box [$pin getBBox]
    dict lappend tied $value [list [expr {[$box yMin] + [$box xMin]}] $pin $driver]
  }

  dict for {value pins} $tied {
    set keeper ""
    set count 0
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry position pin driver
      if {$count % $::foil_tie_group == 0} {
        set keeper $driver
        incr shared
      } else {
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect [[$keeper findITerm [expr {$value eq "HI" ? "H" : "L"}]] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
      }
      incr count
    }
  }
}

utl::info FLW 961 "Tie sharing: $shared tie cells serve the macros, $removed removed."
