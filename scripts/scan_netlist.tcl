source [file dirname [info script]]/scan_trace.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Physical-only cells have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_WORK)/netlist.v

set table [open $::env(SCAN_WORK)/chains.txt w]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain [trace_scan_chain $block $index]
    puts $table "$index [llength [dict get $chain flops]] [expr {[dict get $chain inversions] % 2}] [dict get $chain end]"
  }
}
close $table

