#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
source [file dirname [info script]]/../../../scripts/scan_trace.tcl
read_db $good
set block [ord::get_db_block]

# An eighth of chain 2 moves to the head of chain 6, so the two differ by a
# quarter of a chain.
set source [dict get [trace_scan_chain $block 2] flops]
set target [dict get [trace_scan_chain $block 6] flops]
set start [expr {[llength $source] / 4}]
set count [expr {[llength $source] / 8}]
set first [$block findInst [lindex $source $start]]
set last [$block findInst [lindex $source [expr {$start + $count - 1}]]]
set next [$block findInst [lindex $source [expr {$start + $count}]]]
set head [$block findInst [lindex $target 0]]

set before_first [[$first findITerm SI] getNet]
set after_last [[$last findITerm QN] getNet]
set before_head [[$head findITerm SI] getNet]

[$next findITerm SI] disconnect
[$next findITerm SI] connect $before_first
[$first findITerm SI] disconnect
[$first findITerm SI] connect $before_head
[$head findITerm SI] disconnect
[$head findITerm SI] connect $after_last
puts "$count flops moved from chain 2 ([llength $source]) to chain 6 ([llength $target])"

write_db $bad
