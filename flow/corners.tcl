# slow and fast corners
# The macros have one typical view, which serves both corners under the 10%
# derate of the SDC.
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} {ss SS ff FF} {
  foreach flavour {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}
