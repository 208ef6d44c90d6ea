source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 10 ns from the tester, with aligned rising edges.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The partitions' views carry no transition limit on their pins, so the top held only its own
# cells to the kit's 320 ps and left a channel wire at 444 ps into the tag partition. The
# design-wide limit holds the partition pins to it too.
set_max_transition 320 [current_design]

# SHIFT MODE
# Scan shift holds scan_en and test_mode high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode stays high through the whole scan test.
set_case_analysis 1 [get_ports test_mode]

set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# SCAN PORTS
# Chains 92 and 93 are the top's AXI-domain chains; every other chain is on clk_core.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> chain
  set clock [expr {$chain >= 92 ? $axi : $core}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$clock -max 2500 $port
    set_input_delay {*}$clock -min 0 $port
  } else {
    set_output_delay {*}$clock -max 2500 $port
    set_output_delay {*}$clock -min 0 $port
  }
}

# FUNCTIONAL PORTS
# The tester drives and strobes them on the core clock, the AXI4-Lite ports on clk_axi.
set core_in [get_ports -filter "direction == input" {rast* eng* rst_core_n}]
set core_out [get_ports -filter "direction == output" {rast* eng*}]
set axi_in [get_ports -filter "direction == input" {s_axi_* rst_axi_n}]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$axi -max 2500 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 2500 $axi_out
set_output_delay {*}$axi -min 0 $axi_out
