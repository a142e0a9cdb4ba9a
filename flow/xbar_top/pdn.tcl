# Power grid of the top: rails, straps to M7, and the M8 and M9 mesh under the bumps

source [file join [file dirname [info script]] mesh.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# The mesh offsets put the straps under the bumps' feed points: M8 runs along x, M9 along y.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_vdd_offset_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_vdd_offset_x -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias of the default arrays above M6 stand closer than the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 rails across the whole width, so M5 straps over each SRAM reach
# every rail and climb to the core grid's M6 straps.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
# The straps stay 0.7 um clear of both long edges: the pins of a mirrored SRAM lie on its
# east edge, and a strap beside them left the router thousands of spacing faults there.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions
# Each partition's grid ends in M6 straps along x. M7 straps over it join them to the M8 mesh.
define_pdn_grid -name partition -macro -cells xbar_port -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078
