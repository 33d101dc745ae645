source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/5_9_eco6.odb
set block [ord::get_db_block]

# A net that bears a port's name but does not hold that port is renamed,
# since write_verilog writes such a name unescaped, and a netlist read back
# then joins the net to the port. Placement leaves one: its remove_buffers
# merged the RTL's tie of scan_out[0] with another constant load
# (u_coverage.u_crossing.decode_offset[9]), so when the scan stitching moves
# the port to its chain, the tie's net keeps a load and the port's name. The
# hand-off's flat check found scan_out[0] with two drivers in the netlist
# (the tie and the port buffer).
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set name [string cat [regsub -all {[][]} [$bterm getName] _] unported]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  puts "net [$net getName] does not hold its port; renamed $name"
  $net rename $name
  incr renamed
}
puts "$renamed nets renamed"

# fill
# Only the kit's fillers go in after routing, since they draw nothing on M1
# but the rails. The decap cells carry M1 shapes of their own. Each threshold
# voltage has its own filler, to match its neighbours' implant.
filler_placement [lmap flavour {L R SL} {string cat FILLER*_ASAP7_75t_$flavour}]
global_connect
check_placement

set final $::env(FLOW_BUILD)/final
file mkdir $final
write_db $final/6_final.odb
write_def $final/6_final.def

# layer map
# KLayout takes the LEF paths of its technology file relative to the DEF, so
# the run-time copy names them in full.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub -all {<lef-files>[^<]*</lef-files>} $technology {} technology
regsub {<lefdef>} $technology "<lefdef>$entries" technology
set file [open $final/asap7.lyt w]
puts -nonewline $file $technology
close $file

# GDS stream
# Cells stay instances of the kit's own layouts. The kit ships no layout for
# either SRAM abstract, so both stay empty cells, which sign-off reads as black
# boxes.
set gds_files [lmap flavour {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {(fakeram|fakeregfile)_.*}
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$final/6_final.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$final/6_final.gds \
  -rd tech_file=$final/asap7.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $::env(FLOW_BUILD)/logs/stream.log 2>@1
