name,figure,value
chalcocite_vge,bench_mbist_cycles,2574
chalcocite_vge,bench_strip_cycles,3635
chalcocite_vge,cell_area_um2,14662.5
chalcocite_vge,core_area_um2,48421.8
chalcocite_vge,die_area_um2,50394.6
chalcocite_vge,excepted_endpoints,4694
chalcocite_vge,exceptions,12
chalcocite_vge,hold_slack_ns,0.004147
chalcocite_vge,max_delays_ns,11
chalcocite_vge,period_ns,1
chalcocite_vge,power_mw,131.2
chalcocite_vge,setup_slack_ns,0.003718
chalcocite_vge,synth_cells,83272
chalcocite_vge,timed_endpoints,124075
chalcocite_vge,wire_length_um,918159
