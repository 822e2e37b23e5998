source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
source $::env(TOP_FLOW_DIR)/route_layers.tcl
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires without the router's patches, and a detailed route after it
# in the same session then found 192,285 violations by a fifth of its first pass (against 514 on
# the same nets without it). The routed database is therefore extracted in a session of its own,
# and this one reads the SPEF. With the parasitics source set to placement, a net that repair
# changes is estimated again and no other.
define_process_corner -ext_model_index 0 X
set input_spef $::env(OUT_DIR)/5_3_eco_input.spef
if {$::env(ECO_PHASE) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $input_spef
  exit
}

proc timing_summary {report} {
  with_output_to_variable timing {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
  set file [open $report w]
  puts $file $timing
  close $file
  puts $timing
}

read_spef -corner ss $input_spef
read_spef -corner ff $input_spef
timing_summary $reports/5_3_eco_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_3_eco_before_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_3_eco_before_setup.rpt
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set slew_before [sta::max_slew_violation_count]
est::set_parasitics_src placement

# SNAPSHOT
source [file dirname $::env(LIBS_TCL)]/eco_route.tcl
remove_fillers
eco_snapshot
global_route -start_incremental

# REPAIR
# Setup first, then hold, then slew once more, since hold cells are sized for delay. Hold is
# repaired as after the tree, with the margin on the engine boundary alone.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50 -skip_buffer_removal
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
repair_boundary_hold $::env(TOP_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20

# LEGALISATION AND ROUTES
eco_legalise
eco_reroute $reports/5_3_eco
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
eco_detailed_route $reports/5_3_eco
global_connect
check_supplies
check_antennas

# CHECK
# The stage must only repair. Setup, hold or slew left worse than the routed database had them
# fails it, and make then deletes the database. It is written ahead of extraction.
write_db $::env(OUT_DIR)/5_3_eco.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_3_eco_output.spef
read_spef -corner ss $::env(OUT_DIR)/5_3_eco_output.spef
read_spef -corner ff $::env(OUT_DIR)/5_3_eco_output.spef
timing_summary $reports/5_3_eco_after.rpt
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set slew_after [sta::max_slew_violation_count]
eco_summary $reports/5_3_eco_cells.rpt $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after \
  [expr {[clock seconds] - $started}]
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) || $slew_after > $slew_before} {
  utl::error FLW 12 "the ECO left timing worse than the routed database"
}
