source flow/open.tcl
source flow/$design/settings.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([$block getDbUnitsPerMicron])}]

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the top's own rows, joined by M5 straps that stop at the slices; M6 straps land on the slices,
# M7 straps cross them, and an M8/M9 mesh stands for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch \
  -offset [strap_offset $core_width]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing -pitch $strap_m6_pitch \
  -offset [strap_m6_offset $block]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules: space the cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the top's M6 straps land on each slice's M5 straps
define_pdn_grid -name slices -macro -cells nac_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}

# SRAMs: M5 straps across each one join its M4 rails to the M6 straps
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
