source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

# ROUTING LAYERS
# The spine's clock keeps to M4 and up, like the H-tree, whose trunk and bar run on M6 and M7.
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

# LAYER ADJUSTMENT
# The band carries every west-to-east net, so its horizontal layers (M2, M4, M6) overflow at the
# centre, where the channel, both engine columns' pins and the clock root meet. At placement M5 was
# 11% used and M7 under 1%. The upper layers, whose wide pitch the detailed router fills easily,
# keep more of their tracks.
set_global_routing_layer_adjustment M2-M3 $::env(TOP_ROUTE_ADJUST)
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-$::env(TOP_MAX_LAYER) 0.05

# WIRE RULES
# The router gives up a wide rule on a net in an overflowed region and then repeats every round of
# rip-up, once for each such net. With the 56 clock nets that carry one, the stage ran past half an
# hour, so every clock net is routed at the default width.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# An overflow that the rounds leave is reported and left to the detailed router, so the stage
# always writes its database. Eight rounds are run.
tee -variable routing "global_route -congestion_iterations 8 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose"
set start [string first "Final congestion report" $routing]
set congestion [open $reports/5_1_grt_congestion.txt w]
puts $congestion [string range $routing $start [expr {$start + 1200}]]
close $congestion


# H-TREE LAYERS
set layers [open $reports/5_1_htree_layers.txt w]
puts $layers "net layer guide_um"
foreach name {clk htree_bar} {
  array unset length
  foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {![info exists length($layer)]} { set length($layer) 0.0 }
    set length($layer) [expr {$length($layer) + [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]}]
  }
  foreach layer [lsort [array names length]] {
    puts $layers [format "%-16s %s %8.1f" $name $layer $length($layer)]
  }
}
close $layers

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_hold.rpt
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
set summary [open $reports/5_1_grt.txt w]
puts $summary $timing
close $summary
puts [exec cat $reports/5_1_grt.txt]
set tap_report $reports/5_1_grt_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so nothing is repaired.
# Run ahead of the timing, repair_antennas left estimate_parasitics without routes (EST-0005).
check_antennas

write_db $::env(OUT_DIR)/5_1_grt.odb
