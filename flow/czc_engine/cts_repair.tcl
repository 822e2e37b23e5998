source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/5_2_tree.odb
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# SETUP REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# HOLD REPAIR
# Setup at SS and hold at FF. The hold margin covers flat timing at the top, which reads a few ps
# worse than the block alone. Shift paths join the hold repair with scan_en free and scan_in at
# the shift mode's minimum of 0. Their setup is the shift mode's, at 10 ns, and is left alone.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]

# The platform bars every *xp* cell, the HB delay cells among them. Hold repair takes them back,
# since one holds as long as several BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_cts_hold.rpt
report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_cell_usage -verbose -file $reports/5_cts_cells.rpt

set clock_report $reports/5_cts_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

write_db $::env(OUT_DIR)/5_cts.odb
