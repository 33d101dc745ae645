#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]

# read data bit 0 of the first record store bank by name
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_record_store.* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "no record store macro in $good"
}
set macro [$block findInst [lindex [lsort $names] 0]]
set net [[$macro findITerm rd_out\[0\]] getNet]
set loads [lsearch -all -inline -not [$net getITerms] [$macro findITerm rd_out\[0\]]]
if {[llength $loads] != 1} {
  error "[$net getName] has [llength $loads] loads"
}
set capture [lindex $loads 0]

# one buffer between the pin and its capture flop, as a hold repair would put it
# The clock ECO marks read data nets dont_touch to keep its repair off them;
# the bad input is what a repair that ignored the mark would leave, so the
# mark is cleared on this copy first.
$net setDoNotTouch 0
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_read_data_buffer]
$inst setLocation {*}[[$capture getInst] getLocation]
$inst setPlacementStatus PLACED
$capture disconnect
[$inst findITerm A] connect $net
set output [odb::dbNet_create $block bad_read_data]
[$inst findITerm Y] connect $output
$capture connect $output
puts "[$net getName] reaches [[$capture getInst] getName] through one buffer"

write_db $bad
