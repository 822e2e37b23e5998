source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/6_1_grt.odb
set reports $::env(REPORT_DIR)

# FILL
# Fill goes in ahead of detailed routing, so that the router sees the decaps' M1.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
detailed_route -output_drc $reports/6_2_route_drc.rpt -save_guide_updates -verbose 1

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
check_antennas

write_db $::env(OUT_DIR)/6_2_route.odb
