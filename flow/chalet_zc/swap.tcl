source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# NAMES
# The channel repeaters carry the names of the nets that they drive, and the SPEF node of such a
# net reads as a pin of the cell, so the net would lose its parasitics here (222 nets in the clean
# run of f1b053f, STA-1652). They are renamed in both sessions, before extraction, as in the final
# stage.
source [file dirname $::env(LIBS_TCL)]/cell_names.tcl
rename_cells_apart_from_nets

# VT SWAP
# The SDC picks its port reference register from the clock arrivals when it is read, so it is read
# after the parasitics, as at sign-off. Read before them, the reference left scan_in[34] into its
# first flop 3.9 ps better in hold at SS than sign-off found it (run t18).
source [file dirname $::env(LIBS_TCL)]/vt_swap.tcl
vt_swap_parasitics $::env(OUT_DIR)/5_4_swap_input.spef
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
vt_swap_stage $::env(REPORT_DIR)/5_4_swap $::env(OUT_DIR)/5_4_swap.odb 5.0 3.0 15.0
