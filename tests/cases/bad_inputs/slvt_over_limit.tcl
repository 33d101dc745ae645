#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]
set db [ord::get_db]

# standard cells, counted as the share check counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# LVT and RVT cells take their SLVT twins until the share passes 36%
set wanted [expr {int(ceil(0.36 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {[regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
      incr swapped
    }
  }
}
puts "$swapped cells swapped, $slvt SLVT of [llength $cells]"

write_db $bad
