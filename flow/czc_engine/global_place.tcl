source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/3_pdn.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

# SETTINGS
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# SYNTHESIS BUFFERS
# Yosys's buffers are removed, so that repair buffers wires by their placed lengths.
remove_buffers

# TIE CELLS
# Each tie load gets a tie cell of its own, which global placement then puts beside it.
repair_tie_fanout [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]
repair_tie_fanout [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DIR)/4_1_gpl.odb
