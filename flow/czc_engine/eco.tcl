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

# USEFUL SKEW
# The last setup misses end on flops that are clocked early among their neighbours. Each such flop
# gets up to three delay buffers in front of its clock pin, no more than its own outgoing paths
# and the hold at its D pin can give up, 10 ps kept on each. Its SI pin is left to the shift hold
# repair below. The endpoints are read first, since a netlist change invalidates the paths.
# insert_buffer legalises each new buffer, which crashes (SIGFPE in the detailed placer) until the
# placer has run once in the session. It appends one counter to both names, so the buffer and its
# net need prefixes of their own: with one prefix, run e6 gave 29 instances the names of their nets,
# which the netlist cannot hold and the parasitics then miss.
detailed_placement
set late_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend late_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set step 18.0
set skewed 0
foreach end $late_ends {
  lassign $end pin_name slack
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} continue
  set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set room [expr {min([get_property $output slack_max], [get_property $pin slack_min] - $::env(HOLD_MARGIN)) - 10.0}]
  set count [expr {min(3, int(ceil((5.0 - $slack) / $step)), int(floor($room / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $clock_pin -buffer_name clk_skew_buffer_$skewed \
      -net_name clk_skew_net_$skewed
    [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
    incr skewed
  }
  if {$count > 0} {
    puts [format "eco: %s, slack %.1f ps, %d delay buffers on its clock" [get_full_name $cell] $slack $count]
  }
}
puts "eco: $skewed clock delay buffers"

# REPAIR
# As at global route: setup first, then hold with scan_en free. Every net is routed again below,
# and a net that repair creates is judged here on its placed estimate. In e4c seven pins came out
# up to 22 ps over the 320 ps slew limit after that route (a BUFx2 on a 90 um net, a hold buffer
# on an SRAM input), so this stage repairs to a wider slew margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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

# Hold buffers are sized for delay, not for their load, so slew is repaired once more after them.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
