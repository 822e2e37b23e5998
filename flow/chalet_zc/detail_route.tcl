source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl
set reports $::env(REPORT_DIR)

# GLOBAL ROUTE
# The repair after the first global route moved and added cells, so every net is routed again.
# An overflow that remains is written to the congestion report and left to the detailed router.
source $::env(TOP_FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 8 -allow_congestion -congestion_report_file $reports/5_2_congestion.rpt -verbose

# FILL
# Fill goes in ahead of detailed routing, so that the router sees the decaps' M1.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -save_guide_updates -verbose 1

# TAPS AND SUPPLIES
# Taps come from the floorplan. Every cell added since, fill included, joins the supplies here.
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
puts "taps: $taps"
global_connect
check_supplies
check_antennas

write_db $::env(OUT_DIR)/5_route.odb
