source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/6_0_grt_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)

# GLOBAL ROUTE
# Every net is routed again, so that the guides match the repaired netlist.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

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
report_check_types -max_slew -max_capacitance -violators > $reports/6_1_grt_electrical.rpt
report_clock_skew -digits 1 > $reports/6_1_grt_skew.rpt
report_tns -digits 1 > $reports/6_1_grt_tns.rpt
report_worst_slack -max -digits 1 >> $reports/6_1_grt_tns.rpt
report_worst_slack -min -digits 1 >> $reports/6_1_grt_tns.rpt
set clock_report $reports/6_1_grt_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

write_db $::env(OUT_DIR)/6_1_grt.odb
