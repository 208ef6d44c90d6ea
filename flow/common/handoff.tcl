source $::env(SCRIPTS_DIR)/util.tcl

# LIBERTY
# One corner a session, as for the partitions' views. The typical corner takes the kit's
# typical cells and the partitions' typical views.
set handoff_corner $::env(CORNERS)
if {$handoff_corner eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(FOIL_HANDOFF_TYPICAL_LIBS)]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(FOIL_HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out $::env(FOIL_HANDOFF_DIR)
file mkdir $out

# CONSTRAINTS
# The mode's SDC as the timer holds it, with the clock tree built, so that it stands without
# the project's Tcl helpers.
set ::clock_tree_built 1
set mode $::env(FOIL_HANDOFF_MODE)
read_sdc $::env(FOIL_HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {$handoff_corner eq "slow"} {
  write_sdc -no_timestamp $out/$design.$mode.sdc
}

# TIMING MODEL AND ABSTRACT
# Sign-off's extraction at the same corner. It names cells whose names hold slashes with a
# divider of '|'.
if {$mode eq "func"} {
  set spef $::env(FOIL_HANDOFF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  write_timing_model -library_name ${design}_$handoff_corner $out/${design}_$handoff_corner.lib
  if {$handoff_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
}
utl::info FLW 995 "Hand-off views of $design, $mode mode at $handoff_corner, in $out"
