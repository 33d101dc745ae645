source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
# The outline was fixed at RTL freeze (the specification's die_area_um2 goal,
# die 282.798 x 178.200 um): a core of 5,157 sites by 644 rows inside the
# 2.16 um margin. It was sized then from the synthesized area at 54% and
# 1.6:1, and it no longer follows the netlist: the seventh pass derived it
# from synth-3's smaller area and its die came out at 50,327 um2, which
# sign-off-6 failed against the goal's 50,390 to 50,400 um2.
# The north row's M4 pins land on their tracks only when the core top is 24 nm
# off the 48 nm M4 grid. With the 2.16 um margin that holds for a row count of 4
# modulo 8, as 644 is.
set sites 5157
set rows 644
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
utl::report [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.3f of the core at floorplan" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# macros by role
set record_store {}
set segment_fifo {}
set strip_fifo {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_record_store\.u_mem_(\d\d)\.u_macro$} [$inst getName] -> index]} {
    lappend record_store [list [scan $index %d] $inst]
  } elseif {[regexp {^u_seg_fifo\.u_mem_(\d\d)\.u_macro$} [$inst getName] -> index]} {
    lappend segment_fifo [list [scan $index %d] $inst]
  } elseif {[regexp {^u_strip_fifo\.u_mem_(\d\d)\.u_macro$} [$inst getName] -> index]} {
    lappend strip_fifo [list [scan $index %d] $inst]
  } else {
    utl::error FLW 201 "[$inst getName] has no place in the floorplan"
  }
}
if {[llength $record_store] != 16 || [llength $segment_fifo] != 2 || [llength $strip_fifo] != 3} {
  utl::error FLW 202 "expected 16 record store, 2 segment FIFO and 3 strip FIFO macros"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 0.0005 || abs([microns [$box yMin]] - $y) > 0.0005} {
    utl::error FLW 204 [format "%s moved off (%.3f, %.3f) to stay on track" [$inst getName] $x $y]
  }
  $inst setPlacementStatus FIRM
}

# record store
# Set s, bank b is macro 4s+b. Each set takes a quarter of the edge rows (sets 0
# and 1 north, 2 and 3 south, so every set is as far from the sorter at the
# centre). A merge engine reads banks 0 and 1, or 2 and 3, of one set in the same
# cycle, so those two face each other across one channel that holds both collars.
# The fakeram pins lie on the west edge with clk at the top, so the west bank of
# a pair is mirrored in x, and north macros are mirrored in y to bring clk to the
# logic band.
set ram_width [microns [[[lindex $record_store 0 1] getMaster] getWidth]]
set ram_height [microns [[[lindex $record_store 0 1] getMaster] getHeight]]
set pair_width [expr {2 * $ram_width + $collar_channel}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 3}]
if {$pair_gap < 2 * $macro_halo} {
  utl::error FLW 203 [format "core %.1f um wide leaves %.1f um between bank pairs" $core_width $pair_gap]
}

foreach entry $record_store {
  lassign $entry index inst
  set set [expr {$index / 4}]
  set bank [expr {$index % 4}]
  set column [expr {4 * ($set % 2) + $bank}]
  set x [expr {$core_left + ($column / 2) * ($pair_width + $pair_gap)}]
  if {$column % 2} {
    set x [expr {$x + $ram_width + $collar_channel}]
  }
  if {$set < 2} {
    set orientation [expr {$column % 2 ? "MX" : "R180"}]
    place_fixed $inst $x [expr {$core_top - $ram_height}] $orientation
  } else {
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    place_fixed $inst $x $core_bottom $orientation
  }
}

# FIFO macros
# Each FIFO sits in the logic band beside its own port column (ingress on the
# west, strip writer on the east), its macros in facing pairs like the banks. An
# odd macro goes nearest the port column and faces it.
set band_bottom [expr {$core_bottom + $ram_height}]
set band_top [expr {$core_top - $ram_height}]

proc place_fifo {members edge direction} {
  global collar_channel macro_halo band_bottom band_top
  set members [lsort -integer -index 0 $members]
  if {$direction < 0} {
    set members [lreverse $members]
  }
  set width [microns [[[lindex $members 0 1] getMaster] getWidth]]
  set height [microns [[[lindex $members 0 1] getMaster] getHeight]]
  # unmirrored in y, the pins are on their M4 tracks at a multiple of the pitch
  set pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  set y [expr {$pitch * round(($band_bottom + $band_top - $height) / 2 / $pitch)}]
  set x $edge
  if {[llength $members] % 2} {
    set inst [lindex $members 0 1]
    set members [lrange $members 1 end]
    if {$direction > 0} {
      place_fixed $inst $x $y R0
      set x [expr {$x + $width + 2 * $macro_halo}]
    } else {
      place_fixed $inst [expr {$x - $width}] $y MY
      set x [expr {$x - $width - 2 * $macro_halo}]
    }
  }
  foreach {first second} $members {
    if {$direction < 0} {
      set x [expr {$x - 2 * $width - $collar_channel}]
      lassign [list $second $first] first second
    }
    place_fixed [lindex $first 1] $x $y MY
    place_fixed [lindex $second 1] [expr {$x + $width + $collar_channel}] $y R0
    if {$direction > 0} {
      set x [expr {$x + 2 * $width + $collar_channel + 2 * $macro_halo}]
    }
  }
}

place_fifo $segment_fifo [expr {$core_left + $port_column}] 1
place_fifo $strip_fifo [expr {$core_right - $port_column}] -1

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}

# pins
# Ports sit on the edge of their own interface, in bit order, inside the logic
# band so that no pin lies behind a macro row.
proc ports {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set band_low [expr {$band_bottom + $macro_halo}]
set band_high [expr {$band_top - $macro_halo}]
set_io_pin_constraint -region left:$band_low-$band_high -group -order -pin_names [ports seg_]
set_io_pin_constraint -region right:$band_low-$band_high -group -order -pin_names [ports strip_]

set centre [expr {($core_left + $core_right) / 2}]
set test_low [expr {$centre - $pair_gap / 2 + $macro_halo}]
set test_high [expr {$centre + $pair_gap / 2 - $macro_halo}]
set test_ports [concat clk rst_n [ports scan_] [ports test_]]
set_io_pin_constraint -region bottom:$test_low-$test_high -group -order -pin_names $test_ports

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $::env(FLOW_BUILD)/2_floorplan.odb
