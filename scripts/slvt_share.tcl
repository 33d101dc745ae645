#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
CHECK_ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

if {[llength $::env(CHECK_ARGUMENTS)] != 1} {
  puts "usage: scripts/slvt_share.tcl DATABASE.odb"
  exit 2
}
read_db [lindex $::env(CHECK_ARGUMENTS) 0]
set block [ord::get_db_block]

# Taps, fill and decap (LEF classes CORE WELLTAP and CORE SPACER) switch nothing,
# and the macros are no standard cells, so all of them are left out.
set cells 0
set slvt 0
set left_out {macros 0 taps 0 "fill and decap cells" 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out "fill and decap cells"
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

puts "slvt share: $slvt of $cells standard cells; left out: [join [lmap {kind count} $left_out {string cat $count " " $kind}] {, }]"
if {!$cells} {
  puts "CHECK slvt_share_pct none 35.0 FAIL"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set pass [expr {$share <= 35.0}]
puts [format "CHECK slvt_share_pct %.2f 35.0 %s" $share [expr {$pass ? "PASS" : "FAIL"}]]
exit [expr {!$pass}]
