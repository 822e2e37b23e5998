source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL AND SETUP REPAIR
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 50

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DIR)/3_2_repair.odb
