name,figure,value
foil,aspect_ratio,1.55561
foil,bench_cycles,21303
foil,bench_quads_per_cycle,2
foil,cell_area_um2,927.638
foil,core_area_um2,66963
foil,die_area_um2,68113.4
foil,excepted_endpoints,8
foil,exceptions,6
foil,hold_slack_ns,0.001095
foil,max_delays_ns,3.46446
foil,period_ns,1.25
foil,power_mw,194.109
foil,setup_slack_ns,0.031827
foil,synth_cells,4081
foil,timed_endpoints,5548
foil,wire_length_um,136191
foil_bank,bench_cycles,21303
foil_bank,bench_quads_per_cycle,2
foil_bank,cell_area_um2,4419.07
foil_bank,core_area_um2,8507.56
foil_bank,die_area_um2,8910.9
foil_bank,excepted_endpoints,0
foil_bank,exceptions,4
foil_bank,hold_slack_ns,0.005357
foil_bank,period_ns,1.25
foil_bank,power_mw,39.7305
foil_bank,setup_slack_ns,0.019915
foil_bank,synth_cells,29016
foil_bank,timed_endpoints,18440
foil_bank,wire_length_um,201882
foil_bank_eco,bench_cycles,21303
foil_bank_eco,bench_quads_per_cycle,2
foil_bank_eco,cell_area_um2,4446.11
foil_bank_eco,core_area_um2,8507.56
foil_bank_eco,die_area_um2,8910.9
foil_bank_eco,excepted_endpoints,0
foil_bank_eco,exceptions,4
foil_bank_eco,hold_slack_ns,0.003538
foil_bank_eco,period_ns,1.25
foil_bank_eco,power_mw,39.8134
foil_bank_eco,setup_slack_ns,0.019363
foil_bank_eco,synth_cells,29072
foil_bank_eco,timed_endpoints,18440
foil_bank_eco,wire_length_um,204694
foil_eco,aspect_ratio,1.55561
foil_eco,bench_cycles,21303
foil_eco,bench_quads_per_cycle,2
foil_eco,cell_area_um2,927.638
foil_eco,core_area_um2,66963
foil_eco,die_area_um2,68113.4
foil_eco,excepted_endpoints,8
foil_eco,exceptions,6
foil_eco,hold_slack_ns,0.001095
foil_eco,max_delays_ns,3.46446
foil_eco,period_ns,1.25
foil_eco,power_mw,194.439
foil_eco,setup_slack_ns,0.031827
foil_eco,synth_cells,4081
foil_eco,timed_endpoints,5548
foil_eco,wire_length_um,136191
foil_tag,bench_cycles,21303
foil_tag,bench_quads_per_cycle,2
foil_tag,cell_area_um2,1258.84
foil_tag,core_area_um2,3895.31
foil_tag,die_area_um2,4193.79
foil_tag,excepted_endpoints,0
foil_tag,exceptions,4
foil_tag,hold_slack_ns,0.007515
foil_tag,period_ns,1.25
foil_tag,power_mw,32.1809
foil_tag,setup_slack_ns,0.033654
foil_tag,synth_cells,7515
foil_tag,timed_endpoints,6828
foil_tag,wire_length_um,47159.8
