#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
CHECK_ARGUMENTS="$*" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" exec openroad -no_init -no_splash -exit -threads 4 "$0"

set arguments [lmap argument $::env(CHECK_ARGUMENTS) {file normalize $argument}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/macro_paths.tcl DATABASE.odb \[PARASITICS.spef\]"
  exit 2
}
cd [file dirname [info script]]/..
read_db [lindex $arguments 0]
source flow/setup.tcl
set block [ord::get_db_block]

set failures 0
proc check {name figure limit pass} {
  global failures
  puts "CHECK $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr failures
  }
}

# clocks
# Before the tree the clock port drives every sink itself, and propagated
# arrivals would be meaningless, so the clock stays ideal until a tree exists.
set clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_tree_built 0
  }
}
read_sdc constraints/func.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "macro paths: propagated clock"
} else {
  puts "macro paths: ideal clock, the database has no clock tree"
}
if {[llength $arguments] == 2} {
  read_spef [lindex $arguments 1]
} else {
  # The platform's clock wire figure is for M2, while the tree is routed on the
  # clock layers, so the lowest of them stands for it as in the flow.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
  estimate_parasitics -placement
}

# worst setup path into and out of each macro
set worst {in {none 1e9 {}} out {none 1e9 {}}}
set missing 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach {direction side} {in -to out -from} {
    set paths [find_timing_paths $side $cell -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts "macro paths: no timed path $direction [$inst getName]"
      incr missing
      continue
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < [lindex [dict get $worst $direction] 1]} {
        dict set worst $direction [list [$inst getName] $slack \
          [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
      }
    }
  }
}

check macro_paths_untimed $missing 0 [expr {$missing == 0}]
foreach direction {in out} {
  lassign [dict get $worst $direction] macro slack ends
  if {$macro eq "none"} {
    check macro_${direction}_setup_slack_ps none 30 0
    continue
  }
  puts "macro paths: worst $direction is [lindex $ends 0] to [lindex $ends 1]"
  check macro_${direction}_setup_slack_ps [format %.1f $slack] 30 [expr {$slack >= 30.0}]
}

exit [expr {$failures ? 1 : 0}]
