source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

# ROUTING LAYERS
# Engine signals and the clock stay on M2 to M5, leaving M6 and up to the top.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage, with the map in the congestion report.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# TIMING ON ROUTES
# There is no repair here. Incremental global routing after repair_timing stopped with GRT-0229
# (an edge usage of 65535) on this block, so timing is repaired after the tree only.
# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_1_grt_hold.rpt
write_db $::env(OUT_DIR)/6_1_grt.odb
