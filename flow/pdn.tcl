set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright M5 straps that also cross every macro, and a mesh
# that climbs through M6 and M7 to M8 and M9, which carry the current.
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $::env(PDN_M5_PITCH) -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $::env(PDN_M6M7_PITCH) -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(PDN_M6M7_PITCH) -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 3.24 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $::env(PDN_MESH_PITCH) -offset 3.24 \
  -extend_to_boundary

# The kit's rules want wider cut pitches than the default via arrays on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are full-width M4 bars, met by the M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/2_pdn.odb
