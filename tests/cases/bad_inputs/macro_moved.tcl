#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]

# The record store bank in the north-west corner moves to the south-east corner
# of the core, away from its collar, which stays where it was placed.
set macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_record_store.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$macro eq "" || [$box yMax] - [$box xMin] > [[$macro getBBox] yMax] - [[$macro getBBox] xMin]} {
    set macro $inst
  }
}
set core [$block getCoreArea]
set box [$macro getBBox]
set shift_x [expr {[$core xMax] - [$box xMax]}]
set shift_y [expr {[$core yMin] - [$box yMin]}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
$macro setPlacementStatus FIRM
set dbu [$block getDbUnitsPerMicron]
puts [format "%s moved %.1f um east and %.1f um south" [$macro getName] \
  [expr {double($shift_x) / $dbu}] [expr {double(-$shift_y) / $dbu}]]

write_db $bad
