source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

# NAMES
# The channel repeaters carry the names of the nets that they drive.
source [file dirname $::env(LIBS_TCL)]/cell_names.tcl
rename_cells_apart_from_nets

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS and FF corners read the same SPEF, each on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

# The SDC picks its port reference register from the clock arrivals, so it is read once the
# parasitics are in, as at sign-off.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# TIMING
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_final_hold.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 200 > $reports/6_final_setup_endpoints.rpt
report_checks -path_delay min -format end -group_path_count 200 > $reports/6_final_hold_endpoints.rpt

# Hold is the worse of SS and FF: a short path into a late register misses at SS first (run t18).
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
set summary [open $reports/6_final_timing.rpt w]
puts $summary $timing
close $summary
puts [exec cat $reports/6_final_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_cell_usage -verbose -file $reports/6_final_cells.rpt
set tap_report $reports/6_final_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl
