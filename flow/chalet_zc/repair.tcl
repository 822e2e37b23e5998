source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_R

source $::env(TOP_FLOW_DIR)/channel_repeaters.tcl
source $::env(TOP_FLOW_DIR)/channel_nets.tcl

# ELECTRICAL AND SETUP REPAIR
channel_nets_fixed 1
repair_design -slew_margin 20 -cap_margin 20
channel_nets_fixed 0
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 50

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DIR)/3_2_repair.odb
