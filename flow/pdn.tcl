source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 whose M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing on V6 and the wire rules on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The macros' supply pins are M4 rails across their width. Their own M5 straps,
# closer than the core's, cross every rail inside the outline and join the M6
# straps of the core grid. The grid's halo is half the placement halo, so that
# the rails of the first rows beside a macro still meet core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -starts_with POWER -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
  -pitch [dict get $sram_m5_strap pitch] -offset [dict get $sram_m5_strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
