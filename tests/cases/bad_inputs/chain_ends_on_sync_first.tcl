#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
source [file dirname [info script]]/../../../scripts/scan_trace.tcl
read_db $good
set block [ord::get_db_block]

# the synchronizer's first stage and its chain
set first_stage ""
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.sync_first* [$inst getName]]} {
    set first_stage $inst
  }
}
if {$first_stage eq ""} {
  error "no reset synchronizer first stage in $good"
}
for {set index 0} {$index < 8} {incr index} {
  set flops [dict get [trace_scan_chain $block $index] flops]
  set position [lsearch -exact $flops [$first_stage getName]]
  if {$position >= 0} {
    break
  }
}
if {$position < 0 || $position == [llength $flops] - 1} {
  error "the first stage is on no chain, or already ends one"
}
set next [$block findInst [lindex $flops [expr {$position + 1}]]]
set tail [$block findInst [lindex $flops end]]
set tail_net [[$tail findITerm QN] getNet]

# The stage after the tail leads to the port, through buffers or the scan
# output gate, or the port sits on the tail net itself.
set port_path ""
foreach bterm [$tail_net getBTerms] {
  if {[$bterm getName] eq "scan_out\[$index\]"} {
    set port_path $bterm
  }
}
foreach iterm [$tail_net getITerms] {
  if {$port_path ne "" || ![$iterm isInputSignal] || [[$iterm getInst] getName] eq [$tail getName]} {
    continue
  }
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL" && [llength [lindex [scan_loads [$output getNet]] 1]]} {
    set port_path $iterm
  }
}
if {$port_path eq ""} {
  error "no path from [$tail getName] to scan_out\[$index\]"
}

# first stage taken out and put after the tail
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$first_stage findITerm SI] getNet]
[$first_stage findITerm SI] disconnect
[$first_stage findITerm SI] connect $tail_net
$port_path disconnect
$port_path connect [[$first_stage findITerm QN] getNet]
puts "[$first_stage getName] moved from flop $position to the end of chain $index"

write_db $bad
