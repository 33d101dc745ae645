read_db $::env(FLOW_BUILD)/4_place.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(TIMING_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
