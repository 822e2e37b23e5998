source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

source $::env(TOP_FLOW_DIR)/route_layers.tcl

# GLOBAL ROUTE
# An overflow that the rounds leave is reported and left to the detailed router, so the stage
# always writes its database. Eight rounds are run.
tee -variable routing "global_route -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose"
set start [string first "Final congestion report" $routing]
set congestion [open $reports/5_1_grt_congestion.txt w]
puts $congestion [string range $routing $start [expr {$start + 1200}]]
close $congestion


# H-TREE LAYERS
set layers [open $reports/5_1_htree_layers.txt w]
puts $layers "net layer guide_um"
foreach name {clk htree_bar} {
  array unset length
  foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {![info exists length($layer)]} { set length($layer) 0.0 }
    set length($layer) [expr {$length($layer) + [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]}]
  }
  foreach layer [lsort [array names length]] {
    puts $layers [format "%-16s %s %8.1f" $name $layer $length($layer)]
  }
}
close $layers

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_hold.rpt
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
set summary [open $reports/5_1_grt.txt w]
puts $summary $timing
close $summary
puts [exec cat $reports/5_1_grt.txt]
set tap_report $reports/5_1_grt_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

# REPAIR ON ROUTES
# Timing is repaired on the global route's parasitics as after the tree. Incremental routing is
# left out, as in the engine, and the detailed route stage routes the repaired database afresh.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 120
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
repair_boundary_hold $::env(TOP_HOLD_MARGIN)

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_repair_hold.rpt
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
set summary [open $reports/5_1_repair.txt w]
puts $summary $timing
close $summary
puts [exec cat $reports/5_1_repair.txt]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so nothing is repaired.
# Run ahead of the timing, repair_antennas left estimate_parasitics without routes (EST-0005).
check_antennas

write_db $::env(OUT_DIR)/5_1_grt.odb
