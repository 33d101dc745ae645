source [file dirname [info script]]/settings.tcl

# One ECO round on a routed database. The make file runs it for rounds 1 to 3,
# 5 and 6 (round 4 is flow/eco_slew.tcl), with these variables set for each
# round (settings per round in flow/backend.mk):
#   ECO_ROUND       number of this round; rounds above ECO_ROUNDS
#                   pass their input through unchanged
#   ECO_IN          routed database that the round reads
#   ECO_IN_SPEF     that database's extraction
#   ECO_IN_DRC      the router's report for that database
#   ECO_OUT         name of the database, report and extraction written
#   ECO_HOLD_MARGIN hold margin of the repair, ps
#   ECO_MAX_SLEW    slew limit of the repair, ps (empty: the kit's own)
#   ECO_GATE_SLEW   clock gates whose register clock pins read more than this
#                   at SS take the strongest SLVT gate (empty: none)
#   ECO_NEIGHBOURS  1: nets on cells that abut a new, resized or moved cell
#                   are rerouted too
set out $::env(FLOW_BUILD)/$::env(ECO_OUT)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Sign-off's own extraction is used in the first round when a run has left one
# (ECO_SPEF names its parasitics folder), so that the round repairs what
# sign-off saw. Otherwise the input database's own extraction is read. An
# extraction in this session drops the router's patches from the database that
# it writes: a database that passed through that way showed 29,413 M2
# minimum-area misses at sign-off, where the router had reported 9.
if {$::env(ECO_ROUND) == 1 && [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner {ss ff} process {SS FF} {
    read_spef -corner $corner [glob $::env(ECO_SPEF)/*${process}*.spef]
  }
} else {
  read_spef $::env(ECO_IN_SPEF)
}

set report [open $::env(FLOW_BUILD)/reports/$::env(ECO_OUT).rpt w]
puts $report "round $::env(ECO_ROUND) on [file tail $::env(ECO_IN)]"
foreach corner {ss ff} {
  puts $report [format "before, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
# The route stage stops after a fixed number of router passes, so the round
# also runs when its report still lists violations.
set markers 0
set file [open $::env(ECO_IN_DRC)]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
puts $report "routing violations in the input: $markers"

if {$::env(ECO_ROUND) > $::env(ECO_ROUNDS)} {
  puts $report "round not asked for (ECO_ROUNDS $::env(ECO_ROUNDS)), database unchanged"
  close $report
  write_db $out.odb
  file copy -force $::env(ECO_IN_SPEF) $out.spef
  file copy -force $::env(ECO_IN_DRC) $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt
  exit
}

# placement before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
global_route -start_incremental

# Tree buffers left without a load after the tree was built are taken out,
# and the nets that fed them are routed again.
set changed {}
set unloaded 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  dict set changed [$input getName] $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr unloaded
}
puts $report "$unloaded clock buffers without a load removed"

# worst slew at the register clock pins that a clock gate drives
proc gate_pin_slew {inst} {
  set worst 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

# A clock gate whose register clock pins read more than ECO_GATE_SLEW at SS
# takes the strongest SLVT gate, which has the same pins.
if {$::env(ECO_GATE_SLEW) ne ""} {
  set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  set swapped {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $strong} {
      continue
    }
    set worst [gate_pin_slew $inst]
    if {$worst > $::env(ECO_GATE_SLEW)} {
      lappend swapped $inst $worst [[$inst getMaster] getName]
    }
  }
  foreach {inst worst master} $swapped {
    $inst swapMaster $strong
  }
  foreach {inst worst master} $swapped {
    puts $report [format "clock gate %s: %s, %.1f ps at SS; %s, %.1f ps on the same wires" \
      [$inst getName] $master $worst [$strong getName] [gate_pin_slew $inst]]
  }
  puts $report "[expr {[llength $swapped] / 3}] clock gates made stronger"
}

if {$::env(ECO_MAX_SLEW) ne ""} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose
repair_timing -setup -repair_tns 100 -verbose

# Only new and resized cells may move, so every other cell is locked while
# they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc mark_nets {inst} {
  upvar changed changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# Every net on a new, resized or moved cell loses its wires, so the router
# takes it afresh from the incremental global route.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    mark_nets $inst
    lappend moved $inst
  }
}
puts $report "[llength $moved] new, resized or moved cells"

# A round that changes nothing passes its input through without routing.
if {![llength $moved] && ![dict size $changed]} {
  puts $report "nothing to change, database unchanged"
  close $report
  write_db $out.odb
  file copy -force $::env(ECO_IN_SPEF) $out.spef
  file copy -force $::env(ECO_IN_DRC) $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt
  exit
}

# A cell beside a new one can lose the access point that its routed pin used,
# and the router then stops with DRT-1231 on a net that it was not asked to
# route (a second round with 1,200 new cells did, on a flop's D pin). With
# ECO_NEIGHBOURS, every net on a cell that abuts a new, resized or moved cell
# in its row is routed afresh as well.
set gap [$block micronsToDbu 0.2]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
if {$::env(ECO_NEIGHBOURS)} {
  set neighbours {}
  foreach inst $moved {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xlo xhi other
      if {$other ne $inst && $xhi >= [$box xMin] - $gap && $xlo <= [$box xMax] + $gap} {
        dict set neighbours [$other getName] $other
      }
    }
  }
  dict for {name inst} $neighbours {
    mark_nets $inst
  }
  puts $report "[dict size $neighbours] cells abut them"
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_congestion.rpt
puts $report "[dict size $changed] nets rerouted"
global_connect
# The repaired database before detailed routing, to restart from.
write_db $out.placed.odb

# If the router still stops with DRT-1231, the log names the pin ("Pin NAME
# does not have access point"); the wires of every net on that pin's cell and
# on the cells that abut it are removed and the router runs again, at most
# three times. The error itself carries only the message number.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(FLOW_BUILD)/reports/$::env(ECO_OUT)_drc.rpt \
                 -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  puts $report "router stopped: $message"
  flush $report
  if {$attempt == 3 || $message ne "DRT-1231"} {
    error $message
  }
  set file [open $::env(ECO_LOG)]
  set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} [read $file]]]
  close $file
  set changed {}
  foreach line $pins {
    set name [lindex $line 1]
    # The database keeps bus brackets in names escaped.
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
    }
    if {$iterm eq "NULL"} {
      error "router named pin $name, which the database does not hold"
    }
    set inst [$iterm getInst]
    mark_nets $inst
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xlo xhi other
      if {$xhi >= [$box xMin] - $gap && $xlo <= [$box xMax] + $gap} {
        mark_nets $other
      }
    }
    puts $report "no access point on $name"
  }
  set removed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts $report "wires removed from $removed nets"
  flush $report
  if {!$removed} {
    error "DRT-1231 and no routed net to remove"
  }
  write_db $out.retry$attempt.odb
}
puts $report "router attempts: $attempt"
global_connect
check_placement

write_db $out.odb
write_def $out.def

# timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
foreach corner {ss ff} {
  puts $report [format "after, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
