#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
source [file dirname [info script]]/../../../scripts/scan_trace.tcl
read_db $good
set block [ord::get_db_block]

# chain 3 opened halfway
set flops [dict get [trace_scan_chain $block 3] flops]
set position [expr {[llength $flops] / 2}]
set victim [$block findInst [lindex $flops $position]]
[$victim findITerm SI] disconnect
puts "chain 3 cut at flop $position of [llength $flops], [$victim getName]"

write_db $bad
