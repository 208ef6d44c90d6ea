name,figure,value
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
