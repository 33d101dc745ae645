#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
CHECK_ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

if {[llength $::env(CHECK_ARGUMENTS)] != 1} {
  puts "usage: scripts/chain_balance.tcl DATABASE.odb"
  exit 2
}
source [file dirname [info script]]/scan_trace.tcl
read_db [lindex $::env(CHECK_ARGUMENTS) 0]
set block [ord::get_db_block]

set failures 0
proc check {name figure limit pass} {
  global failures
  puts "CHECK $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr failures
  }
}

# chains
set chain_count 8
set found [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
check scan_chains $found $chain_count [expr {$found == $chain_count}]

set lengths {}
set closed {}
set open 0
set on_first_stage 0
set chained 0
for {set index 0} {$index < $found} {incr index} {
  set chain [trace_scan_chain $block $index]
  set length [llength [dict get $chain flops]]
  lappend lengths $length
  incr chained $length
  lappend closed [expr {[dict get $chain end] eq "scan_out"}]
  if {![lindex $closed end]} {
    puts "scan chain $index: [dict get $chain end] after $length flops, at [dict get $chain at]"
    incr open
  } elseif {[string match u_reset_sync.sync_first* [lindex [dict get $chain flops] end]]} {
    puts "scan chain $index: ends on [lindex [dict get $chain flops] end]"
    incr on_first_stage
  }
}

# balance
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set allowed [expr {int(floor($shortest * 1.05))}]
for {set index 0} {$index < $found} {incr index} {
  set length [lindex $lengths $index]
  check scan_chain_${index}_length $length $allowed [expr {[lindex $closed $index] && $length > 0 && $length <= $allowed}]
}
if {$shortest > 0} {
  set balance [expr {100.0 * ($longest / double($shortest) - 1.0)}]
} else {
  set balance inf
}
check scan_chain_balance_pct [format %.2f $balance] 5.00 [expr {$shortest > 0 && $balance <= 5.0}]
check scan_chains_open $open 0 [expr {$open == 0}]
check scan_chains_ending_on_sync_first $on_first_stage 0 [expr {$on_first_stage == 0}]

# flops left off the chains
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set unchained [expr {$scan_flops - $chained}]
check scan_flops_off_chains $unchained 0 [expr {$unchained == 0}]

exit [expr {$failures ? 1 : 0}]
