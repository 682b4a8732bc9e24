source flow/open.tcl
source flow/$design/settings.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, and M5 straps
set strap_offset [strap_offset $core_width]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the straps cross every SRAM and join its M4 rails
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# a strap at an SRAM's pin edge lands vias on the ends of its M4 rails, which stop 33 nm from its signal pins
# against the 40 nm M4 spacing rule; those vias go, and the other straps across the SRAM still join its rails
set pin_edge_band [expr {round($sram_via_clearance * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        lassign [$shape getViaXY] x y
        if {$y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        if {abs($x - [$box xMin]) < $pin_edge_band || abs($x - [$box xMax]) < $pin_edge_band} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
}
puts "sram edge vias removed: $removed"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
