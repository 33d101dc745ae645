# Chain $index is followed from scan_in[index] over SI and QN to scan_out[index],
# through any buffers and inverters that repair put on a stitch. The dict holds
# the flops in shift order, the count of inverting stages, how the trace ended
# (scan_out, open, fork, loop or no_port) and where.
proc trace_scan_chain {block index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output_name "scan_out\[$index\]"
  if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL"} {
    return [dict create flops {} inversions 0 end no_port at "scan_in\[$index\]"]
  }

  set flops {}
  set seen {}
  set inversions 0
  set net [$input getNet]
  set at "scan_in\[$index\]"
  while 1 {
    lassign [scan_loads $net] inputs outputs
    if {[llength $outputs] && ![llength $inputs]} {
      lassign [lindex $outputs 0] name parity
      if {[llength $outputs] > 1 || $name ne $output_name} {
        return [dict create flops $flops inversions $inversions end open at "$at drives $name"]
      }
      return [dict create flops $flops inversions [expr {$inversions + $parity}] end scan_out at $name]
    }
    if {![llength $inputs]} {
      return [dict create flops $flops inversions $inversions end open at $at]
    }
    if {[llength $inputs] > 1 || [llength $outputs]} {
      return [dict create flops $flops inversions $inversions end fork at $at]
    }

    lassign [lindex $inputs 0] inst parity
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      return [dict create flops $flops inversions $inversions end loop at $name]
    }
    dict set seen $name 1
    lappend flops $name
    set scan_output [$inst findITerm QN]
    if {$scan_output eq "NULL"} {
      set scan_output [$inst findITerm Q]
    } else {
      incr parity
    }
    set inversions [expr {$inversions + $parity}]
    set net [$scan_output getNet]
    set at $name
    if {$net eq "NULL"} {
      return [dict create flops $flops inversions $inversions end open at $at]
    }
  }
}

# SI pins and scan_out ports reached from one net, each with its inverter parity
proc scan_loads {start} {
  set inputs {}
  set outputs {}
  set queue [list [list $start 0]]
  set visited {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [list [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [$master isSequential]} {
        lappend inputs [list $inst $parity]
      } elseif {[regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } elseif {[regexp {^AND2} [$master getName]] && [test_mode_gate $inst $iterm]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      }
    }
  }
  return [list $inputs $outputs]
}

# A scan output's gate is an AND2 whose other input comes from the test_mode
# port, through buffers only, and is 1 in scan test, so the chain passes it.
proc test_mode_gate {inst chain_input} {
  set chain_pin [[$chain_input getMTerm] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $chain_pin} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "test_mode"} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }
  return 0
}
