read_db $::env(FLOW_BUILD)/3_power.odb
source [file dirname [info script]]/setup.tcl
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# The 5,345 buffers that synthesis leaves are taken out first. Global
# placement's first timing-driven iteration otherwise spends about 9.8 minutes
# removing them again in its rebuffering pass, most of the stage; without them
# that pass took 55 s, with setup +63.8 ps against +70.3 ps at SS after
# placement and 2.9% less cell area (trial place-t4, runs/back_end.rst).
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# The chains are cut from the placed flops in eight bands of equal count, west to
# east. Each runs up the west half of its band and back down the east half, so
# both ends lie near the scan pins on the south edge. A flop behind a clock gate
# is sorted by the centre of its gate's flops, so that each gated branch stays
# together in its chain. A shift path between two branches takes the skew
# between them, and such paths carried nearly all the hold buffers of the
# first tree (12,239 on 9,646 paths, against 704 on 9,548 paths inside one
# branch).
set block [ord::get_db_block]
set flops {}
set branches [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set branch ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch [[$iterm getInst] getName]
      }
    }
    lappend flops [list $x $y $inst $branch]
    if {$branch ne ""} {
      dict lappend branches $branch [list $x $y]
    }
  }
}

set centres [dict create]
dict for {branch points} $branches {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set centres $branch [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Each entry becomes {key_x key_y y inst branch}. Tcl's lsort is stable, so the
# minor keys are sorted first.
set flops [lmap entry $flops {
  lassign $entry x y inst branch
  if {$branch eq ""} {
    list $x $y $y $inst $branch
  } else {
    list {*}[dict get $centres $branch] $y $inst $branch
  }
}]

# A chain that ends on the reset synchronizer's first stage would carry rst_n
# into scan_out, so those flops never go last.
set first_stages {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set chain_count [llength [get_ports scan_in*]]
proc branch_order {entries direction} {
  set entries [lsort -integer $direction -index 2 $entries]
  set entries [lsort $direction -index 4 $entries]
  return [lsort -integer $direction -index 1 $entries]
}

set flops [lsort -integer -index 0 [lsort -index 4 $flops]]
set total [llength $flops]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [branch_order [lrange $band 0 [expr {$half - 1}]] -increasing] \
    [branch_order [lrange $band $half end] -decreasing]]
  set order [lmap entry $order {lindex $entry 3}]
  if {[lindex $order end] in $first_stages} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low until the chain exists. The port moves to the last
  # QN, and the tie with its buffers goes once nothing else reads it.
  set output [$block findBTerm scan_out\[$chain\]]
  set net [$output getNet]
  $output connect $previous
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }

  puts $report "chain $chain: scan_in\[$chain\] -> [llength $order] flops -> scan_out\[$chain\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::report "scan: $total flops in $chain_count chains"

# port buffers and electrical repair
# scan_en and the logic reset reach every flop, so their trees are built here
# before timing is read.
buffer_ports
estimate_parasitics -placement
repair_design

# New buffers take their supplies from the same rules as the netlist.
global_connect

write_db $::env(FLOW_BUILD)/4_place.odb
