source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/$::env(SWAP_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set spef $::env(OUT_DIR)/6_3_swap_input.spef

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
# The targets leave a few ps for sign-off, whose figures matched the final stage's on run e10.
source [file dirname $::env(LIBS_TCL)]/vt_swap.tcl
vt_swap_stage $::env(REPORT_DIR)/6_3_swap $::env(OUT_DIR)/6_3_swap.odb 5.0 3.0 15.0
