#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]

# one logic flop outside the macro wrappers
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match *u_mem_* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop in $good"
}

# eight buffers in series ahead of its clock pin
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $buffer bad_late_clock_buffer_$index]
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block bad_late_clock_$index]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$flop getName] clocked through 8 more buffers"

write_db $bad
