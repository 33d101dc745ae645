#!/bin/sh
# openroad takes no script arguments, so they travel in the environment \
ARGUMENTS="$*" exec openroad -no_init -no_splash -exit -threads 4 "$0"

lassign $::env(ARGUMENTS) good bad
read_db $good
set block [ord::get_db_block]

# The core loses its top 10 um and the rows there, which widens its aspect.
set core [$block getCoreArea]
set top [expr {[$core yMax] - 10 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set area [odb::Rect]
$area init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $area
set core [$block getCoreArea]
puts [format "%d rows removed, core now %.3f x %.3f um" $removed \
  [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}] [expr {double([$core dy]) / [$block getDbUnitsPerMicron]}]]

write_db $bad
