source [file dirname [info script]]/settings.tcl

# physical views
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# slow corner
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
