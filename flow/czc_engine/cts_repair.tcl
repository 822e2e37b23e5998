source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/5_2_scan.odb
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The stitched chains and the scan port buffers are legalised first.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# HOLD REPAIR
# Setup at SS and hold at FF. The hold margin covers flat timing at the top, which reads a few ps
# worse than the block alone. Shift paths join the hold repair with scan_en free. The func
# minimum of scan_in (40 ps) lies below the shift one (60 ps), so it serves both modes. Shift
# setup is at 10 ns and is left alone.
unset_case_analysis [get_ports scan_en]

# The platform bars every *xp* cell, the HB delay cells among them. Hold repair takes them back,
# since one holds as long as several BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_cts $::env(HOLD_MARGIN) $::env(HOLD_MARGIN) -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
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
report_check_types -max_slew -max_capacitance -violators > $reports/5_cts_electrical.rpt
report_cell_usage -verbose -file $reports/5_cts_cells.rpt

set clock_report $reports/5_cts_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

write_db $::env(OUT_DIR)/5_cts.odb
