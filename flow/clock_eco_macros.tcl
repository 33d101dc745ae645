source [file dirname [info script]]/settings.tcl

# Step 3 of the clock ECO, the macro clock taps, on a routed database, with
# these settings:
#   CLOCK_ECO_IN     routed database that the step reads
#   CLOCK_ECO_OUT    database, DEF, extraction and reports written, without suffix
#   CLOCK_ECO_LEADS  groups of five: new lead buffer, its master, the clock cell
#                    whose output net feeds it, and its place in um
#   CLOCK_ECO_TAPS   pairs of macro clock buffer and the clock cell that feeds it,
#                    a lead buffer or a cell of the tree
#   CLOCK_ECO_SWAP   pairs of instance and master swapped in place
#   CLOCK_ECO_UPPER  lead buffers whose output nets take their M5 runs on M7
#   CLOCK_ECO_KEEP   1: macro read data nets are marked dont_touch
# A lead buffer stands beside a level-1 buffer of the tree, fed from the same
# level-0 net, and drives the stubs of a few macro clock buffers. It gives
# those macros the arrival of a tap one level above the level-2 nets, while
# the level-0 net takes only its input pin and a stub of a few um.
read_db $::env(CLOCK_ECO_IN)
set block [ord::get_db_block]

source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(CLOCK_ECO_OUT)
set report [open $out.rpt w]
puts $report "clock ECO macro step on [file tail $::env(CLOCK_ECO_IN)]"

remove_fillers
global_route -start_incremental

set changed {}
proc mark_net {net} {
  upvar changed changed
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# lead buffers
set leads {}
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the database"
}
if {[llength $::env(CLOCK_ECO_LEADS)] % 5} {
  error "CLOCK_ECO_LEADS holds groups of five"
}
foreach {name master_name source_name x y} $::env(CLOCK_ECO_LEADS) {
  set source_net [output_net [find_inst $source_name]]
  if {[$source_net getSigType] ne "CLOCK"} {
    error "[$source_net getName] is no clock net"
  }
  set buffer [odb::dbInst_create $block [find_master $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $net setNonDefaultRule $trunk_rule
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $buffer setPlacementStatus PLACED
  lappend leads $buffer
  mark_net $source_net
  mark_net $net
  puts $report "lead buffer $name ($master_name) on [$source_net getName] at $x $y"
}

# macro clock taps
foreach {buffer_name source_name} $::env(CLOCK_ECO_TAPS) {
  if {![string match clkbuf_macro_* $buffer_name]} {
    error "$buffer_name is no macro clock buffer"
  }
  set input [[find_inst $buffer_name] findITerm A]
  set old [$input getNet]
  set new [output_net [find_inst $source_name]]
  mark_net $old
  mark_net $new
  $input disconnect
  $input connect $new
  puts $report "tap $buffer_name from [$old getName] to [$new getName]"
}

# swaps
# A swap keeps the origin. A new master must not be wider than the old one,
# so that the cell stays legal without moving its neighbours; its nets are
# routed again, since the pin shapes change.
foreach {name master_name} $::env(CLOCK_ECO_SWAP) {
  set inst [find_inst $name]
  set master [find_master $master_name]
  if {[$master getWidth] > [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "$master_name does not fit the place of $name"
  }
  puts $report "swap $name [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      mark_net [$iterm getNet]
    }
  }
}

# read data nets
# Hold repair must not put a cell between a macro's read data pin and its
# capture flop, so those nets are kept from the repair rounds that follow.
if {$::env(CLOCK_ECO_KEEP)} {
  set kept 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
        incr kept
      }
    }
  }
  puts $report "$kept macro read data nets kept from repair"
}

# A lead buffer that feeds no tap would be a cell that serves nothing.
foreach buffer $leads {
  if {[llength [[[$buffer findITerm Y] getNet] getITerms]] < 2} {
    error "lead buffer [$buffer getName] feeds no macro clock buffer"
  }
}

# Only the new cells may move while they are legalized.
if {[llength $leads]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $leads $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach buffer $leads {
    lassign [$buffer getLocation] x y
    puts $report "[$buffer getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  check_placement
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out.congestion.rpt
puts $report "[dict size $changed] nets rerouted"

# upper runs
# The incremental global route keeps clock nets on M5 to M7 and takes the
# vertical runs on M5. At its minimum width M7 has about two thirds of M5's
# resistance in the extraction rules (12.5 against 19.0 ohm/um), so the
# vertical runs of the listed lead nets are moved to M7, and every via guide
# up to M5 or M6 gets the rest of the stack, as step 1 did for the root net.
proc add_guide {net layer via box} {
  set tech [ord::get_db_tech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
}
foreach name $::env(CLOCK_ECO_UPPER) {
  if {![string match clkbuf_lead_* $name]} {
    error "$name is no lead buffer"
  }
  set net [output_net [find_inst $name]]
  set runs {}
  set stacks {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    if {$layer eq "M5" && $via eq "M5"} {
      lappend runs $guide
    } elseif {$layer eq "M4" && $via eq "M5"} {
      lappend stacks [list M5 M6 [$guide getBox]] [list M6 M7 [$guide getBox]]
    } elseif {$layer eq "M5" && $via eq "M6"} {
      lappend stacks [list M6 M7 [$guide getBox]]
    }
  }
  foreach guide $runs {
    set box [$guide getBox]
    odb::dbGuide_destroy $guide
    add_guide $net M7 M7 $box
  }
  foreach entry $stacks {
    add_guide $net {*}$entry
  }
  puts $report "[$net getName]: [llength $runs] M5 runs moved to M7"
}
global_connect
write_db $out.placed.odb

detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
global_connect
check_placement

write_db $out.odb
write_def $out.def

# The extraction drops the router's patches, so the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef

set markers 0
set file [open $out.drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
puts $report "routing violations: $markers"
close $report
