source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]

source [file dirname [info script]]/corners.tcl

read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is an M2 figure. The tree is routed on M5
# to M7, so M5 stands for it.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# scan outputs
# Each chain ends on a data flop that reset does not clear, so in operation its
# port would stay unknown after reset. An AND2 with test_mode ahead of the port
# buffer holds the port at 0 outside scan test, as the RTL has it, and passes
# the chain in scan test, where test_mode is 1.
set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set output_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set buffer_input [$output_buffer findITerm A]
  set tail [$buffer_input getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  $buffer_input disconnect
  $buffer_input connect $gated
  set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$chain]
  $gate setLocation {*}[$output_buffer getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated
}

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# before the registers, so their pins leave the clock net until it is built.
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

# clock gates
# A gate with many registers needed a buffer tree of its own below it, which put
# three more levels on its branch and clocked the gate about 100 ps ahead of its
# registers. Each gate is split into clones of at most 14 registers that span
# at most 50 um (half perimeter), each placed at the centre of its registers, so
# that it drives them directly and its branch is only the gate. Clones are SLVT
# ICGx5, whose clock input loads 2.2 fF. Clones of up to 96 um gave the latest
# flops, with 21 ps of wire and 98 ps of slew at their clock pins.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_limit 14
set gate_span_limit 50.0

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc split_groups {insts limit span_limit} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $insts] < 2 || ([llength $insts] <= $limit && $span <= $span_limit)} {
    return [list $insts]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set groups [expr {max(2, ([llength $insts] + $limit - 1) / $limit)}]
  set cut [expr {([llength $insts] * ($groups / 2) + $groups - 1) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span_limit] \
    [split_groups [lrange $sorted $cut end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  set groups [split_groups $registers $gate_limit $gate_span_limit]
  $gate setLocation {*}[centre [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
    $clone setLocation {*}[centre [lindex $groups $index]]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach register [lindex $groups $index] {
      foreach iterm [$register getITerms] {
        if {[$iterm getNet] eq $output} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    incr clones
  }
}
puts "clock gates: [llength $gates] split into [expr {[llength $gates] + $clones}]"
detailed_placement

# The enable of a split gate now drives every clone, up to 94 of them, so its
# net is buffered before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement

# clock port buffer
# The port's BUFx2 driver would otherwise charge the wire to the tree's root,
# about 90 ps. A buffer on the pin leaves it a few femtofarads. Its master must
# stay out of the tree builder's list, which skips a net that already holds one
# of its own buffers, so it is the LVT one (the RVT one took 39 ps at SS). It is fixed in place while the tree is built, since the
# tree builder otherwise moved it to the centre and left the port's driver the
# whole wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set pin_y [expr {[$pin_box yMax] / double([$block getDbUnitsPerMicron]) + 2.0}]
insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_L -location [list $pin_x $pin_y] \
  -buffer_name clkbuf_port -net_name clk_port
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
$port_buffer setPlacementStatus FIRM
set root_net [[$port_buffer findITerm Y] getNet]

# clock tree
# Only the net below the port buffer gets a tree, so the gated nets stay as the
# clones drive them. The tree builder clusters the clock gates apart from the
# registers, as it would macros, and its default of four gates to a leaf
# buffer gave 287 leaves and seven levels. Twelve to a leaf gave five.
# Twenty-four within 70 um saved a level and 20 to 30 ps at the tree, but on
# the routed database their long leaf nets and the larger skew between
# branches needed ten times the hold repair, which the ECO round's router
# could not route (runs/back_end.rst, seventh pass).
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [$root_net getName] -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 12 -macro_clustering_max_diameter 50 -balance_levels \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
$port_buffer setPlacementStatus PLACED
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ungated tree nets
proc ungated_taps {root} {
  set output [$root findITerm Y]
  set nets [list [$output getNet]]
  set taps [list [list [$output getNet] [get_pins [$output getName]] {*}[$root getLocation]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        lappend taps [list [$output getNet] [get_pins [$output getName]] {*}[$inst getLocation]]
        lappend nets [$output getNet]
      }
    }
  }
  return $taps
}

# A tap that would stretch its net beyond 120 um is refused. On global-route
# wires such nets came out 80 to 100 ps later than the placement estimate on
# which the taps are chosen (a 170 um net that carried four gates and a macro
# buffer).
proc net_span {net x y} {
  set x_min $x
  set x_max $x
  set y_min $y
  set y_max $y
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x_min [expr {min($x_min, $inst_x)}]
    set x_max [expr {max($x_max, $inst_x)}]
    set y_min [expr {min($y_min, $inst_y)}]
    set y_max [expr {max($y_max, $inst_y)}]
  }
  return [expr {($x_max - $x_min + $y_max - $y_min) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc nearest_tap {taps x y target reach} {
  set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  set best_error 1e9
  set closest ""
  set closest_distance 1e12
  foreach tap $taps {
    lassign $tap net pin tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$distance < $closest_distance} {
      set closest [list $net $error]
      set closest_distance $distance
    }
    if {$distance <= $reach && $error < $best_error && [net_span $net $x $y] <= 120.0} {
      set best [list $net $error]
      set best_error $error
    }
  }
  return [expr {$best ne "" ? $best : $closest}]
}

# macro taps
# Each macro clock must lead its collar flops by 50 to 80 ps, which covers the
# macro's 50 ps input hold. A macro clock pin loads 25 fF, so each macro gets a
# buffer of its own, fed from the ungated net that gives a lead nearest 65 ps.
# The buffer may reach 150 um for it, since it adds one input to that net.
proc collar_arrivals {macro} {
  regsub {u_macro$} [$macro getName] {} wrapper
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $wrapper [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  return $arrivals
}

set macro_clock_pins {}
foreach iterm $macro_pins {
  dict lappend macro_clock_pins [$iterm getInst] $iterm
}
set lead_target 65.0
set macro_buffer_delay 30.0
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_buffers {}
set taps [ungated_taps $port_buffer]
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set target [expr {[mean [collar_arrivals $macro]] - $lead_target - $macro_buffer_delay}]
  lassign [nearest_tap $taps $x $y $target 60] net error
  if {$error > 15.0} {
    set net [lindex [nearest_tap $taps $x $y $target 150] 0]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_[dict size $macro_buffers]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$buffer getName]_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  dict set macro_buffers $macro $buffer
}
estimate_parasitics -placement

for {set pass 0} {$pass < 3} {incr pass} {
  dict for {macro iterms} $macro_clock_pins {
    set lead [expr {[mean [collar_arrivals $macro]] - [get_property [get_pins [[lindex $iterms 0] getName]] arrival_max_rise]}]
    if {abs($lead - $lead_target) < 10.0} {
      continue
    }
    set buffer [dict get $macro_buffers $macro]
    set input [$buffer findITerm A]
    set tap_arrival [get_property [get_pins [[[$input getNet] getFirstOutput] getName]] arrival_max_rise]
    lassign [$buffer getLocation] x y
    set target [expr {$tap_arrival + $lead - $lead_target}]
    lassign [nearest_tap $taps $x $y $target 60] net error
    if {$error > 15.0} {
      set net [lindex [nearest_tap $taps $x $y $target 150] 0]
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# timing repair at both corners
# Hold repair refused buffers on scan inputs whose driver also starts a
# near-critical path, though such a buffer loads only the scan branch, so it
# may pass the setup check and setup is repaired after it. One hold repair
# left 10,000 endpoints short, so it runs again while any remains.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
for {set round 0} {$round < 3 && [sta::worst_slack -min] < 0} {incr round} {
  repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
}
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set report [open $::env(FLOW_BUILD)/reports/5_1_cts.rpt w]
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
puts $report [format "flops: %d clock pins, insertion %.1f to %.1f ps" [llength $flop_arrivals] \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
foreach iterm $macro_pins {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  set collar [collar_arrivals [$iterm getInst]]
  puts $report [format "%-42s insertion %5.1f ps, lead %4.1f to %4.1f ps" [$iterm getName] $arrival \
    [expr {[tcl::mathfunc::min {*}$collar] - $arrival}] [expr {[tcl::mathfunc::max {*}$collar] - $arrival}]]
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
