source [file dirname [info script]]/settings.tcl

# Fourth ECO round on the routed database: long nets whose far pins read over
# the slew target at SS on the input's own extraction get one buffer near the
# middle of the route, which takes the far loads. Reasons in runs/back_end.rst
# (sixth pass): after three rounds of repair_design, two BUFx2 nets of about
# 76 um read 370 ps at their far pins at sign-off (limit 320), while the flow's
# repair had left them. Here the nets are chosen from the extracted reading,
# not from estimated wires. Variables:
#   ECO_IN, ECO_IN_SPEF, ECO_IN_DRC, ECO_OUT, ECO_LOG as for flow/eco.tcl
#   ECO_ROUNDS       below 4, the input passes through unchanged
#   ECO_SLEW_TARGET  pins over this slew at SS, ps, are taken
#   ECO_SLEW_BUFFER  the buffer inserted
set out $::env(FLOW_BUILD)/$::env(ECO_OUT)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_IN_SPEF)

set report [open $::env(FLOW_BUILD)/reports/$::env(ECO_OUT).rpt w]
puts $report "round 4 (long-net slew) on [file tail $::env(ECO_IN)]"

proc slack_summary {report when} {
  foreach corner {ss ff} {
    puts $report [format "%s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  flush $report
}

# Input pins over a slew, grouped by net: net name, its timing net, driver
# and the slow pins with their slews. Nets driven by a tie cell carry a
# constant and are left out, as the sign-off reading leaves them; clock nets
# are the tree's and are only listed.
proc slow_pins {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set dbnet [sta::sta_to_db_net $net]
    set name [$dbnet getName]
    if {![dict exists $nets $name]} {
      set driver ""
      foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      dict set nets $name [list $net $driver {}]
    }
    lassign [dict get $nets $name] net driver slow
    lappend slow [sta::sta_to_db_pin $pin] $slew
    dict set nets $name [list $net $driver $slow]
  }
  return $nets
}

proc takes_buffer {entry} {
  lassign $entry net driver slow
  set dbnet [sta::sta_to_db_net $net]
  expr {$driver ne "" && [$dbnet getSigType] ne "CLOCK"
        && ![string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

slack_summary $report before
set target $::env(ECO_SLEW_TARGET)
proc list_nets {report nets} {
  dict for {name entry} $nets {
    lassign $entry net driver slow
    set kind [expr {[takes_buffer $entry] ? "" : " (constant or clock, left)"}]
    puts $report "  $name: [expr {[llength $slow] / 2}] pins$kind"
    foreach {iterm slew} [lrange $slow 0 9] {
      puts $report [format "    %s %.1f ps" [$iterm getName] $slew]
    }
  }
}
set nets [slow_pins $target]
puts $report "nets with a pin over $target ps at SS: [dict size $nets]"
list_nets $report $nets

if {$::env(ECO_ROUNDS) < 4} {
  puts $report "round not asked for (ECO_ROUNDS $::env(ECO_ROUNDS)), database unchanged"
  close $report
  write_db $out.odb
  file copy -force $::env(ECO_IN_SPEF) $out.spef
  file copy -force $::env(ECO_IN_DRC) $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# The far loads are the net's input pins at least half as far from the driver
# as the farthest one. The buffer goes half way from the driver to their
# centre, so that each half of the wire carries about half of the load.
set asked {}
dict for {name entry} $nets {
  if {![takes_buffer $entry]} {
    continue
  }
  lassign $entry net driver slow
  lassign [centre $driver] dx dy
  set loads {}
  set reach 0
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isInputSignal]} {
      lassign [centre $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads $pin $distance
      set reach [expr {max($reach, $distance)}]
    }
  }
  set far {}
  set sx 0
  set sy 0
  foreach {pin distance} $loads {
    if {$distance >= $reach / 2} {
      lappend far $pin
      lassign [centre [sta::sta_to_db_pin $pin]] x y
      incr sx $x
      incr sy $y
    }
  }
  set x [expr {($dx + $sx / [llength $far]) / 2}]
  set y [expr {($dy + $sy / [llength $far]) / 2}]
  set buffer slew_buf_[llength $asked]
  insert_buffer -net $name -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $far \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] -buffer_name $buffer -net_name ${buffer}_out
  lappend asked $buffer
  puts $report [format "%s: %s asked at (%.2f, %.2f) um takes %d of %d loads, reach %.1f um" $name $buffer \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y] [llength $far] [expr {[llength $loads] / 2}] [$block dbuToMicrons $reach]]
}

# insert_buffer takes the name as a stem, so the new cells are found by
# their absence from the placement before.
set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend inserted [$inst getName]
  }
}
puts $report "[llength $inserted] cells inserted: $inserted"
if {[llength $inserted] != [llength $asked]} {
  error "[llength $asked] buffers asked for, [llength $inserted] new cells"
}

# A round that buffers no net passes its input through without routing.
if {![llength $inserted]} {
  puts $report "no net buffered, database unchanged"
  close $report
  write_db $out.odb
  file copy -force $::env(ECO_IN_SPEF) $out.spef
  file copy -force $::env(ECO_IN_DRC) $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt
  exit
}

# Only the new cells may move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets on the new cells, and the signal nets on cells that abut them in
# their row, lose their wires, so that the router takes them afresh and no
# neighbour's pin loses its access point. Clock nets keep their wires, since
# rerouting them moves arrivals.
set changed {}
set gap [$block micronsToDbu 0.2]
foreach buffer $inserted {
  set inst [$block findInst $buffer]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  puts $report [format "%s placed at (%.2f, %.2f) um" $buffer [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[[$other getMaster] isBlock] || [$obox yMin] != [$box yMin]
        || [$obox xMax] < [$box xMin] - $gap || [$obox xMin] > [$box xMax] + $gap} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ([$net getSigType] ne "CLOCK" || $other eq $inst)} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_congestion.rpt
puts $report "[dict size $changed] nets rerouted: [lsort [dict keys $changed]]"
global_connect
write_db $out.placed.odb
flush $report

detailed_route -output_drc $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement

write_db $out.odb
write_def $out.def

# timing and slew after the round, on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
slack_summary $report after
set nets [slow_pins $target]
puts $report "after: nets with a pin over $target ps at SS: [dict size $nets]"
list_nets $report $nets
foreach buffer $inserted {
  set output [[[$block findInst $buffer] findITerm Y] getNet]
  foreach pin [concat [get_pins $buffer/A] [get_pins -of_objects [get_nets [$output getName]]]] {
    if {[get_property $pin direction] eq "input"} {
      puts $report [format "  %s: %.1f ps at SS" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
close $report
