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
chalcocite_vge_eco,bench_mbist_cycles,2574
chalcocite_vge_eco,bench_strip_cycles,3635
chalcocite_vge_eco,cell_area_um2,14698.8
chalcocite_vge_eco,core_area_um2,48421.8
chalcocite_vge_eco,die_area_um2,50394.6
chalcocite_vge_eco,excepted_endpoints,4694
chalcocite_vge_eco,exceptions,12
chalcocite_vge_eco,hold_slack_ns,0.004621
chalcocite_vge_eco,max_delays_ns,11
chalcocite_vge_eco,period_ns,1
chalcocite_vge_eco,power_mw,131.219
chalcocite_vge_eco,setup_slack_ns,0.028181
chalcocite_vge_eco,synth_cells,83272
chalcocite_vge_eco,timed_endpoints,124075
chalcocite_vge_eco,wire_length_um,919012
