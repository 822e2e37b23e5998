source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl
set reports $::env(REPORT_DIR)

# FILL
# Fill goes in ahead of detailed routing, so that the router sees the decaps' M1.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
# The router keeps to the top's signal layers. It stops after two rounds: with the global route's
# overflow its first round took 14 minutes and left tens of thousands of markers, and the run had
# to reach sign-off.
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
detailed_route -droute_end_iter 2 -output_drc $reports/5_2_route_drc.rpt -save_guide_updates -verbose 1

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
