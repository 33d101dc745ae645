read_db $::env(FLOW_BUILD)/3_power.odb
source [file dirname [info script]]/setup.tcl
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# The chains are cut from the placed flops in eight bands of equal count, west to
# east. Each runs up the west half of its band and back down the east half, so
# both ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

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
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap entry $order {lindex $entry 2}]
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
