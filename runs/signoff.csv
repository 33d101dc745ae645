name,figure,value
chalcocite_vge,bench_mbist_cycles,2573
chalcocite_vge,bench_strip_cycles,3635
chalcocite_vge,cell_area_um2,15133.3
chalcocite_vge,core_area_um2,48421.8
chalcocite_vge,die_area_um2,50394.6
chalcocite_vge,excepted_endpoints,4580
chalcocite_vge,exceptions,12
chalcocite_vge,hold_slack_ns,0.001147
chalcocite_vge,max_delays_ns,11
chalcocite_vge,period_ns,1
chalcocite_vge,power_mw,131.016
chalcocite_vge,setup_slack_ns,0.003861
chalcocite_vge,synth_cells,83953
chalcocite_vge,timed_endpoints,123904
chalcocite_vge,wire_length_um,968791
