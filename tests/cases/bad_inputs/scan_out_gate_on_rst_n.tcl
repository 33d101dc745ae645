#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
source [file dirname [info script]]/../../../scripts/scan_trace.tcl
read_db $good
set block [ord::get_db_block]

# The gate in front of scan_out[0] takes rst_n in place of test_mode, so the
# chain tail reaches the port whenever reset is released.
set gate [$block findInst scan_out_gate_0]
if {$gate eq "NULL"} {
  error "no scan_out_gate_0 in $good"
}
set moved ""
foreach pin {A B} {
  set other [$gate findITerm [expr {$pin eq "A" ? "B" : "A"}]]
  if {[test_mode_gate $gate $other]} {
    set moved [$gate findITerm $pin]
  }
}
if {$moved eq ""} {
  error "scan_out_gate_0 has no input from test_mode"
}
$moved disconnect
$moved connect [[$block findBTerm rst_n] getNet]
puts "scan_out_gate_0/[[$moved getMTerm] getName] now on rst_n"

write_db $bad
