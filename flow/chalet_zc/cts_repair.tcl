source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set reports $::env(REPORT_DIR)
estimate_parasitics -placement

# SETUP REPAIR
# A bound on wire length makes repair buffer the few long nets that end on engine pins, such as
# the stall register's net to all four engines, whose slew the engine view does not limit.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 120
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50

# HOLD REPAIR
# Setup at SS and hold at both corners in one session. Shift paths join the hold repair with scan_en
# free, and the scan inputs keep the functional minimum of 0.
unset_case_analysis [get_ports scan_en]

# BOUNDARY MARGIN
# Paths across the engine edge are timed from the engine's view on one side, so they alone take the
# hold margin. It goes on as clock uncertainty at the engines' clk pins and at the spine registers
# that the engines feed, which replaces the clock's own 8 ps there. The other 9,900 registers, most
# of them on scan hops only, are repaired to the plain uncertainty.
set hold_uncertainty 8
set engines [get_cells -filter "ref_name == czc_engine" *]
set boundary_clocks [get_pins -of_objects $engines -filter "name == clk"]
set pending [get_pins -of_objects $engines -filter "direction == output"]
set seen [dict create]
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[dict exists $seen $name] || $reference eq "czc_engine"} continue
    dict set seen $name 1
    if {[string match SDFH* $reference]} {
      lappend boundary_clocks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(TOP_HOLD_MARGIN)}] $boundary_clocks
puts "boundary hold margin on [llength $boundary_clocks] clock pins"

# The platform bars every *xp* cell, the HB delay cells among them. Hold repair takes them back,
# since one holds as long as several BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_clock_uncertainty -hold $hold_uncertainty $boundary_clocks
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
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
