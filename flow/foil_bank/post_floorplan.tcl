source $::env(FOIL_COMMON)/scan_swap.tcl
source $::env(FOIL_COMMON)/tie_share.tcl
