#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]

# registers below a clock net, through the tree's buffers
proc registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[$master isSequential]} {
      incr count
    } elseif {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [$master getName]]} {
      incr count [registers_below [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $count
}

# the clock gate with the most registers
set gate ""
set most 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {$registers > $most} {
      set gate $inst
      set most $registers
    }
  }
}
if {$gate eq ""} {
  error "no clock gate in $good"
}

# its test enable tied low instead of scan_en
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_test_enable_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block bad_test_enable_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "[$gate getName] ($most registers) has SE tied low"

write_db $bad
