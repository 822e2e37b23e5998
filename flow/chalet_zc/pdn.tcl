source $::env(TOP_FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND TOP MESH
# M6 and M7 carry the crossings and the H-tree, so the band's M5 straps reach the M8 mesh by via stacks.
# Stacked and M8 to M9 arrays keep a 0.114 um cut pitch, because the default pitch breaks the deck's
# V6 and V8 spacing. Stacks under the 1.6 um M8 straps are held to six rows of cuts, which keeps
# their M6 and M7 pads 0.624 um tall, within the 0.64 um limit on M6 height (M6.W.2). To make up
# for the fewer cuts, M8 has twice the straps of M9, so each M5 strap meets a stack every 5.4 um.
# The 1.1 um between M8 straps clears the 1.0 um spacing of wide M8.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES
# Each engine brings its supply on M5 straps, and the M8 mesh lands on them by via stacks.
# The halo is one row (0.27 um) short of the floorplan's 1.08 um row keep-out. At 1.08 the band's
# stripes ended on its outermost rail beside each engine, and that rail got no vias there.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells czc_engine -halo {0.81 0.81 0.81 0.81}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6

pdngen

# SUPPLY CHECKS
source $::env(TOP_FLOW_DIR)/checks.tcl
check_supplies

check_reserved_tracks

write_db $::env(OUT_DIR)/2_4_pdn.odb
