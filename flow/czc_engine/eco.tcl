source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/6_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set started [clock seconds]

# NAMES
source [file dirname $::env(LIBS_TCL)]/cell_names.tcl
rename_cells_apart_from_nets

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires without the router's patches, and a detailed route after it
# in the same session found 192,285 violations by a fifth of its first pass at the top (514 on the
# same nets without it). The routed database is therefore extracted in a session of its own, and
# this one reads the SPEF.
source [file dirname $::env(LIBS_TCL)]/eco_route.tcl
set before [eco_parasitics $::env(OUT_DIR)/6_3_eco_input.spef $reports/6_3_eco_before.rpt]

# SNAPSHOT
remove_fillers
eco_snapshot
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)
global_route -start_incremental

# USEFUL SKEW
# The last setup misses end on flops that are clocked early among their neighbours. Each such flop
# gets up to three delay buffers in front of its clock pin, no more than its own outgoing paths
# and the hold at its D pin can give up, 10 ps kept on each. Its SI pin is left to the shift hold
# repair below. insert_buffer legalises each new buffer, which crashes (SIGFPE in the detailed
# placer) until the placer has run once in the session.
detailed_placement -incremental
eco_useful_skew $::env(DELAY_BUFFER) 18.0 $::env(HOLD_MARGIN) {}

# REPAIR
# As at global route: setup first, then hold with scan_en free. A net that repair creates is
# judged on its placed estimate, which fell up to 22 ps short of the routed slew in run e4c (a
# BUFx2 on a 90 um net, a hold buffer on an SRAM input), so this stage repairs to a wider slew
# margin, and slew is repaired once more after the hold buffers, which are sized for delay.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_eco $::env(HOLD_MARGIN) $::env(SCAN_HOLD_MARGIN) {}
# On the routed database, hold repair can stop with RSZ-3009 when it picks an input port as the
# place for a buffer. What it repaired until then stays, and the stage goes on.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
  puts "eco: hold repair stopped: $message"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION AND ROUTES
# Buffer removal is left out of the repair above, because it merges the routes of two nets, and on
# guides read back from the routed database that stopped with GRT-0703 (run e9).
eco_legalise
eco_reroute $reports/6_3_eco
filler_placement $::env(FILL_CELLS)
check_placement -verbose
eco_detailed_route $reports/6_3_eco
global_connect
check_antennas

# CHECK
eco_finish $::env(OUT_DIR)/6_3_eco.odb $::env(OUT_DIR)/6_3_eco_output.spef $reports/6_3_eco $before $started
