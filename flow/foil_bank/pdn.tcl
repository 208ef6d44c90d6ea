source $::env(FOIL_COMMON)/pdn.tcl

# REGISTER FILE STRAPS
# The core's M5 straps stop at the register files' halos, so each file's M4 bars reached M6
# through a single M5 strap at its edge and two via stacks: 2.7% of static drop at the count
# stores against 1%. M5 pairs every 1.08 um over each file take the bars up to every M6 strap
# that crosses it.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M5 M6}
