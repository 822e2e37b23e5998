source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# VT SWAP
source [file dirname $::env(LIBS_TCL)]/vt_swap.tcl
vt_swap_parasitics $::env(OUT_DIR)/5_4_swap_input.spef
vt_swap_stage $::env(REPORT_DIR)/5_4_swap $::env(OUT_DIR)/5_4_swap.odb 5.0 3.0 15.0
