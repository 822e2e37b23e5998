source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/6_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Repair reads the routed wires of every net it leaves alone. A net it changes is estimated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/6_3_eco_input.spef
read_spef -corner ss $::env(OUT_DIR)/6_3_eco_input.spef
read_spef -corner ff $::env(OUT_DIR)/6_3_eco_input.spef
report_worst_slack -max -digits 1 > $reports/6_3_eco_before.rpt
report_worst_slack -min -digits 1 >> $reports/6_3_eco_before.rpt
report_tns -digits 1 >> $reports/6_3_eco_before.rpt
puts [exec cat $reports/6_3_eco_before.rpt]

remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]

# REPAIR
# As at global route: setup first, then hold with scan_en free.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_eco $::env(HOLD_MARGIN) {}
# On the routed database, hold repair can stop with RSZ-3009 when it picks an input port as the
# place for a buffer. What it repaired until then stays, and the stage goes on.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
  puts "eco: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# ROUTE AGAIN
# Routing only the touched nets on the routed database, between global_route -start_incremental
# and -end_incremental, left the detailed router with 2.3 million violations and a crash. Every
# signal wire goes instead, and the block is routed again from a fresh global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added, $rerouted nets routed again"
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)
global_route -congestion_iterations 50 -congestion_report_file $reports/6_3_eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
detailed_route -output_drc $reports/6_3_eco_drc.rpt -save_guide_updates -verbose 1
global_connect
check_antennas

set after [open $reports/6_3_eco_cells.rpt w]
puts $after "nets rerouted $rerouted"
puts $after "cells added $added"
close $after

write_db $::env(OUT_DIR)/6_3_eco.odb
