source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# CONSTRAINTS
read_constraints $::env(TOP_SDC)
check_constrained

# CELLS AND LAYERS
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# GLOBAL PLACEMENT
# The band and port blocks hold several times the spine's area, so a local density target keeps
# the registers beside the pins that they serve.
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
  -skip_io

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DIR)/3_1_global_place.odb
