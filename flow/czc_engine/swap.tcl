source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/$::env(SWAP_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# VT SWAP
# The targets leave a few ps for sign-off, whose figures matched the final stage's on run e10.
source [file dirname $::env(LIBS_TCL)]/vt_swap.tcl
vt_swap_parasitics $::env(OUT_DIR)/6_3_swap_input.spef
vt_swap_stage $::env(REPORT_DIR)/6_3_swap $::env(OUT_DIR)/6_3_swap.odb 5.0 3.0 15.0
