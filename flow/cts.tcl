source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]

# slow and fast corners
# The macros have one typical view, which serves both corners under the 10%
# derate of the SDC.
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} {ss SS ff FF} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is an M2 figure. The tree is routed on M5
# to M7, so M5 stands for it.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their pins leave the clock net here and join the
# register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# clock tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# macro taps
# Each macro clock pin joins the net that feeds its own collar's clock gate, so
# it runs ahead of the collar flops by the gate and the gated leaf buffers. A
# macro whose lead falls short of the 50 ps input hold moves up one more level.
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[leaf_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

proc collar_gate {iterm} {
  regsub {\.u_macro$} [[$iterm getInst] getName] {} wrapper
  return [[ord::get_db_block] findInst $wrapper.u_clock_gate.u_icg]
}

proc collar_lead {iterm} {
  set arrivals [lmap pin [leaf_pins [[[collar_gate $iterm] findITerm GCLK] getNet]] {
    get_property $pin arrival_max_rise
  }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
}

foreach iterm $macro_pins {
  $iterm connect [[[collar_gate $iterm] findITerm CLK] getNet]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lead_target 50.0
foreach iterm $macro_pins {
  set lead [collar_lead $iterm]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {$lead < $lead_target && [string match BUF* [[$driver getMaster] getName]]} {
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    utl::report [format "%s: lead %.0f ps, moved above %s" [$iterm getName] $lead [$driver getName]]
  }
}

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_wire_rc -clock -layer M5

# timing repair at both corners
# The hold margin covers the difference between the placement estimate and the
# extracted wires.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report [open $::env(FLOW_BUILD)/reports/5_1_cts.rpt w]
set flop_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
puts $report [format "flops: %d clock pins, insertion %.1f to %.1f ps" [llength $flop_arrivals] \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
foreach iterm $macro_pins {
  puts $report [format "%-42s insertion %5.1f ps, lead %4.1f ps" [$iterm getName] \
    [get_property [get_pins [$iterm getName]] arrival_max_rise] [collar_lead $iterm]]
}
foreach corner {ss ff} {
  puts $report [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
report_clock_skew >> $::env(FLOW_BUILD)/reports/5_1_cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  >> $::env(FLOW_BUILD)/reports/5_1_cts.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  >> $::env(FLOW_BUILD)/reports/5_1_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_BUILD)/reports/5_1_cts.rpt

write_db $::env(FLOW_BUILD)/5_1_cts.odb
