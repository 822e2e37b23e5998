source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set spef $::env(OUT_DIR)/5_4_swap_input.spef

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so it has a session of its own.
define_process_corner -ext_model_index 0 X
if {$::env(SWAP_PHASE) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}
read_spef -corner ss $spef
read_spef -corner ff $spef

# VT SWAP
source [file dirname $::env(LIBS_TCL)]/vt_swap.tcl
vt_swap_stage $::env(REPORT_DIR)/5_4_swap $::env(OUT_DIR)/5_4_swap.odb 5.0 3.0 15.0
