source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  utl::report "FAIL $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# targets
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.02
set allowed_orientations {R0 MY MX R180}
set limits [read [open signoff/chalcocite_vge.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer

# flow settings
if {abs($core_utilization - $target_utilization) > 1e-6} {
  fail "settings: core_utilization $core_utilization, target $target_utilization"
}
if {abs($core_aspect - $target_aspect) > 1e-6} {
  fail "settings: core_aspect $core_aspect, target $target_aspect"
}
if {$collar_channel < 14.0} {
  fail "settings: collar channel $collar_channel um is under 14 um"
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $range -] end]
  if {[string range $top 1 end] > [string range $top_layer 1 end]} {
    fail "settings: $name routing reaches $top, above $top_layer"
  }
}

# outline
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $target_aspect * $aspect_tolerance} {
  fail [format "aspect %.3f, target %.2f within %.0f%%" $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
}

# utilization at floorplan
# The outline was sized before taps and repair buffers existed, so that figure
# comes from the floorplan database.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {[cell_area $floorplan_block] / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at floorplan %.3f, target %.2f +- %.2f" $utilization $target_utilization $utilization_tolerance]
}
if {[$floorplan_core dx] != [$core dx] || [$floorplan_core dy] != [$core dy]} {
  fail "the core changed after the floorplan"
}
set core_area [expr {$core_width * $core_height}]
set placed_area [cell_area $block]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 21} {
  fail "[llength $macros] macros, 21 expected"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni $allowed_orientations} {
    fail "$name: orientation $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name: [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name: off the manufacturing grid"
  }
  if {[string match u_record_store.* $name]} {
    set north [expr {[$box yMin] > $centre}]
    if {$north && [$box yMax] != [$core yMax] || !$north && [$box yMin] != [$core yMin]} {
      fail "$name: not flush with the core edge"
    }
    if {$north && $orientation ni {MX R180} || !$north && $orientation ni {R0 MY}} {
      fail "$name: $orientation turns its clock pin away from the logic band"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# facing pairs
# A bank with its pins on the east edge (MY, R180) needs a partner east of it
# with its pins on the west edge, across a channel of at least 14 um.
foreach inst $macros {
  if {![string match u_record_store.* [$inst getName]] || [$inst getOrient] ni {MY R180}} {
    continue
  }
  set box [$inst getBBox]
  set partner "NULL"
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string match u_record_store.* [$other getName]] && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && ($partner eq "NULL" || [$other_box xMin] < [[$partner getBBox] xMin])} {
      set partner $other
    }
  }
  if {$partner eq "NULL" || [$partner getOrient] ni {R0 MX}} {
    fail "[$inst getName]: no bank faces it across its channel"
  } elseif {[microns [expr {[[$partner getBBox] xMin] - [$box xMax]}]] < 14.0} {
    fail "[$inst getName]: channel to [$partner getName] under 14 um"
  }
}

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set wanted [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  lappend keep_outs $wanted
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $wanted 0] && [$area yMin] <= [lindex $wanted 1]
        && [$area xMax] >= [lindex $wanted 2] && [$area yMax] >= [lindex $wanted 3] && ![$blockage isSoft]} {
      set found 1
    }
  }
  if {!$found} {
    fail "[$inst getName]: no placement blockage over its $macro_halo um halo"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach wanted $keep_outs {
    if {[$box xMin] < [lindex $wanted 2] && [lindex $wanted 0] < [$box xMax]
        && [$box yMin] < [lindex $wanted 3] && [lindex $wanted 1] < [$box yMax]} {
      fail "row [$row getName] enters a macro keep-out"
    }
  }
}
# pins
# Side pins stay in the logic band between the macro rows, and south pins within
# a tenth of the width of the centre.
set die [$block getDieArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match u_record_store.* [$inst getName]]} {
    if {[$box yMin] > $centre} {
      set band_top [expr {min($band_top, [$box yMin])}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set reach [expr {[$die dx] / 10}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    seg_* { set side left }
    strip_* { set side right }
    clk - rst_n - scan_* - test_* { set side bottom }
    default { set side none }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge left
      } elseif {[$box xMax] == [$die xMax]} {
        set edge right
      } elseif {[$box yMin] == [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] == [$die yMax]} {
        set edge top
      } else {
        set edge inside
      }
      if {$edge ne $side} {
        fail "$name: on the $edge edge, wanted $side"
      } elseif {$edge in {left right} && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
        fail "$name: behind a macro row"
      } elseif {$edge eq "bottom" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $reach} {
        fail "$name: not centred on the south edge"
      }
      if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
        fail "$name: pin on $layer, above $top_layer"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    fail "$name: no pin"
  }
}

# routing layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
        fail "[$net getName]: supply shape on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        fail "[$bterm getName]: supply pin on [[$box getTechLayer] getName], wanted $top_supply_layer"
      }
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName]: supply pin unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies unconnected supply pins in all"
}

# Cells are not on their rows before legalization, so the grid is checked for
# its own shapes and pins, and each macro for vias onto its supply pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net: $message"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      fail "[$inst getName]: no via onto its $net pins"
    }
  }
}

utl::report [format "core %.3f x %.3f um, aspect %.3f, utilization at floorplan %.3f, with taps and buffers %.3f" \
  $core_width $core_height $aspect $utilization [expr {$placed_area / $core_area}]]
proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}
utl::report [format "CHECK floorplan_utilization %.3f %.2f %s" $utilization $target_utilization \
  [verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]]]
utl::report [format "CHECK floorplan_aspect %.3f %.2f %s" $aspect $target_aspect \
  [verdict [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}]]]
utl::report "CHECK floorplan_findings $failures 0 [verdict [expr {$failures == 0}]]"
if {$failures} {
  utl::error FLW 301 "floorplan check: $failures findings"
}
utl::report "floorplan check: clean"
