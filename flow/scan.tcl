source [file dirname [info script]]/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design chalcocite_vge

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# ASAP7's only scan flop is SDFH, whose QN inverts like DFFHQN's, so the swap keeps
# the function with scan_en low and every chain inverts at each stage. SDFH has two
# more pins, which odb's swapMaster refuses, so each twin is a new instance that
# takes over the name and the nets. SI stays open for the chain stitching.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_twin]
    foreach pin {CLK D QN} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
    dict incr kept $master
  }
}

utl::report "scan twins: $swapped flops"
dict for {master count} $kept {
  utl::report "not on a chain: $count $master"
}
if {[dict size [dict filter $kept key DFFHQx4*]]} {
  utl::error FLW 102 "DFFHQx4 has no scan twin: synthesis did not get the dont-use list"
}

write_db $::env(FLOW_BUILD)/1_scan.odb
