source /opt/signoff/sdc.tcl

# CLOCKS
# clk_axi is clk_core divided by two outside the block with rising edges aligned, so both are
# created on their ports with one phase and the AXI to core crossings are timed as synchronous paths.
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_axi -period 2500 -waveform {0 1250} [get_ports clk_axi]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_axi]
set_clock_uncertainty -hold 10 [get_clocks clk_axi]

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

# SCAN HELD OFF
# The implementation flow sets FOIL_SCAN_FREE and leaves scan_en free, so that the shift paths
# get hold repair in the same run. test_mode stays held there too: left free, the reset
# bypass of the synchronizers put rst_core_n on the functional registers under the reset bound,
# which the tree's latency then broke on paths that no mode has.
if {![info exists ::env(FOIL_SCAN_FREE)]} {
  # Functional mode: no scan shift.
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: test mode off, so the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# RASTERIZER PORTS
set rast_in [get_ports -filter "direction == input" rast*]
set rast_out [get_ports -filter "direction == output" rast*]
set_input_delay {*}$core -max 450 $rast_in
set_input_delay {*}$core -min 0 $rast_in
set_output_delay {*}$core -max 450 $rast_out
set_output_delay {*}$core -min 0 $rast_out

# ENGINE PORTS
set eng_in [get_ports -filter "direction == input" eng*]
set eng_out [get_ports -filter "direction == output" eng*]
set_input_delay {*}$core -max 650 $eng_in
set_input_delay {*}$core -min 0 $eng_in
set_output_delay {*}$core -max 650 $eng_out
set_output_delay {*}$core -min 0 $eng_out

# AXI4-LITE PORTS
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1100 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1100 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# SCAN PORTS
# Chains 92 and 93 are the top's AXI-domain chains; every other chain is on clk_core.
set_input_delay {*}$core -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[(\d+)\]} [get_name $port] -> chain
  set clock [expr {$chain >= 92 ? $axi : $core}]
  set budget [expr {$chain >= 92 ? 1250 : 625}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$clock -max $budget $port
    set_input_delay {*}$clock -min 0 $port
  } else {
    set_output_delay {*}$clock -max $budget $port
    set_output_delay {*}$clock -min 0 $port
  }
}

# RESETS
# The input delays only anchor both ports for the timer. The bound below replaces their setup
# checks, and the hold check goes.
set_input_delay {*}$core -max 625 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$axi -max 625 [get_ports rst_axi_n]
set_input_delay {*}$axi -min 0 [get_ports rst_axi_n]
# rst_core_n and rst_axi_n are asynchronous and enter two-flop synchronizers in their own
# domains, so only a bound of one core period on the wire to the first stage is kept. The
# input delay starts at the registers' mean clock arrival, which -ignore_clock_latency leaves
# on the data side, so the bound adds that latency back (the latest over the loaded corners).
foreach {port clock} {rst_core_n clk_core rst_axi_n clk_axi} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latency [expr {[dict size $means] ? [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]] : 0.0}]
  set_max_delay [expr {1250 + $latency}] -ignore_clock_latency -from [get_ports $port]
}
# Their edges are asynchronous to both clocks, so a hold check on them means nothing. The flow
# keeps the check, since in shift mode the tester drives both resets on the shift clock.
if {![info exists ::env(FOIL_SCAN_FREE)]} {
  set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
}
