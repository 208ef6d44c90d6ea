source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "TRIAL setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "TRIAL hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]"
report_checks -path_delay max -from [get_ports {eng*}] -group_path_count 3 -format full_clock_expanded -digits 1 -fields {slew cap fanout}
report_checks -path_delay max -to [get_ports {eng*}] -group_path_count 3 -format full_clock_expanded -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -from [get_ports {eng*}] -group_path_count 2 -digits 1
report_checks -path_delay min -to [get_ports {eng*}] -group_path_count 2 -digits 1
