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
# FOIL_HANDOFF_PART names what the session writes: "sdc", the mode's SDC as the timer holds it,
# with the clock tree built, so that it stands without the project's Tcl helpers; or "model",
# the timing model (and, at slow, the abstract). The model is written from a run-time copy of
# the SDC without its set_driving_cell lines, since write_timing_model adds the driving cell's
# delay to every arc from an input: with it, the base revision's fast model gave each
# clock-to-output arc 2.8 to 8.9 ps more (7.6 ps on average), which would hide that much hold
# margin from the shader core's own timing. The partitions' views leave the drivers out in the
# same way (write_views.tcl).
set ::clock_tree_built 1
set mode $::env(FOIL_HANDOFF_MODE)
set part $::env(FOIL_HANDOFF_PART)
if {$part eq "sdc"} {
  read_sdc $::env(FOIL_HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$design.$mode.sdc
  utl::info FLW 953 "Hand-off SDC of $design, $mode mode, in $out"
  exit
} elseif {$part ne "model"} {
  utl::error FLW 954 "FOIL_HANDOFF_PART is \"$part\", not sdc or model."
}
set channel [open $::env(FOIL_HANDOFF_SDC) r]
set kept {}
set dropped 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $channel
if {!$dropped} {
  utl::error FLW 955 "No set_driving_cell line in $::env(FOIL_HANDOFF_SDC) to leave out of the model."
}
set model_sdc $::env(OBJECTS_DIR)/handoff_${mode}_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]
utl::info FLW 956 "Hand-off model of $design read $model_sdc, without its $dropped set_driving_cell lines."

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
