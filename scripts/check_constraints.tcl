read_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/setup.tcl

set failures 0
proc fail {message} {
  global failures
  utl::report "FAIL $message"
  incr failures
}

# names that match nothing
# OpenSTA only warns when a query matches nothing, so every warning while the
# SDC is read counts as a failure.
tee -quiet -variable sdc_messages {
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "read_sdc: $message"
  }
}
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "[file tail $::env(CHECK_SDC)]: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
# With scan_en held at 1, OpenSTA passes no clock edge through the clock gates, so
# in that mode the gated registers read as unclocked and are not judged here.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {$::env(CHECK_ENDPOINTS)} {
  set checks {}
} else {
  set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
}
tee -quiet -variable setup_messages [concat check_setup -verbose $checks]
foreach line [split $setup_messages \n] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

if {$failures} {
  utl::error FLW 401 "[file tail $::env(CHECK_SDC)]: $failures findings"
}
utl::report "[file tail $::env(CHECK_SDC)]: clean"
