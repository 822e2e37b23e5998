source $::env(TOP_FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND TOP MESH
# M6 and M7 carry the crossings and the H-tree, so the band's M5 straps reach the M8 mesh by via stacks.
# Stacked and M8 to M9 arrays keep a 0.114 um cut pitch, because the default pitch breaks the deck's
# V6 and V8 spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES
# Each engine brings its supply on M5 straps, and the M8 mesh lands on them by via stacks.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells czc_engine -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

# SUPPLY CHECKS
source $::env(TOP_FLOW_DIR)/checks.tcl
check_supplies

check_reserved_tracks

write_db $::env(OUT_DIR)/2_4_pdn.odb
