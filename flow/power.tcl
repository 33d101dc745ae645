source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/2_floorplan.odb

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M7 carries the block's supply pins. The SoC grid owns M8 and M9.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart, under the 45 nm that the
# kit's rules want.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid
# The M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_BUILD)/3_power.odb
