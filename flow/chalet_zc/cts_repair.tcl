source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
read_port_reference $::env(TOP_SDC)

# SETUP REPAIR
# A bound on wire length makes repair buffer the few long nets that end on engine pins, such as
# the stall register's net to all four engines, whose slew the engine view does not limit.
source $::env(TOP_FLOW_DIR)/channel_nets.tcl
channel_nets_fixed 1
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 120
channel_nets_fixed 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50

# HOLD REPAIR
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
repair_boundary_hold $::env(TOP_HOLD_MARGIN) $::env(TOP_INNER_HOLD_MARGIN)

# ENGINE PORT BUDGETS
source $::env(TOP_FLOW_DIR)/port_budget_repair.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_port_budgets_late 10 -placement
repair_port_budgets 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
read_port_reference $::env(TOP_SDC)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_cell_usage -verbose -file $reports/4_cts_cells.rpt
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
set summary [open $reports/4_cts.txt w]
puts $summary $timing
close $summary
puts [exec cat $reports/4_cts.txt]
set tap_report $reports/4_cts_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

write_db $::env(OUT_DIR)/4_cts.odb
