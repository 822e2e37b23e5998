source $::env(TOP_FLOW_DIR)/load.tcl

set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# GLOBAL ROUTE ESTIMATE
# The clock is left out, since it will run in the H-tree corridor and its own tree. Ten rounds of
# rip-up are enough to tell a congested floorplan from a sound one.
set reports $::env(REPORT_DIR)
tee -variable routing "global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/3_place_congestion.rpt -verbose"
set start [string first "Final congestion report" $routing]
set summary [open $reports/3_place_congestion.txt w]
puts $summary [string range $routing $start [expr {$start + 2000}]]
close $summary
