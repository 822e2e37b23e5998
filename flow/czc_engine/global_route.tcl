source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

# ROUTING LAYERS
# Engine signals and the clock stay on M2 to M5, leaving M6 and up to the top.
# Clock nets keep to M4 and M5. Routed down to M2 they read 36 ps more mean insertion at SS,
# and the register spread grew from 105 to 151 ps, with hold at FF 42 ps worse.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage, with the map in the congestion report.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_0_congestion.rpt -verbose

# TIMING ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_0_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_0_grt_hold.rpt

# REPAIR ON ROUTES
# As after the tree, with scan_en free. Incremental
# routing during repair stops with GRT-0229 (an edge usage of 65535) on this block, so repair
# runs without it and the next stage routes the repaired database again from scratch.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_grt $::env(HOLD_MARGIN) $::env(SCAN_HOLD_MARGIN) {}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DIR)/6_0_grt_repair.odb
