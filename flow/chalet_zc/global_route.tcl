source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
set reports $::env(REPORT_DIR)

source $::env(TOP_FLOW_DIR)/route_layers.tcl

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
# Guides of the tree's nets below M6 away from a pin are listed here as an early view. The
# detailed route stage routes globally again, so the routed top is judged by scripts/htree_layers.py.
set layers [open $reports/5_1_htree_layers.txt w]
puts $layers "net layer guide_um"
set reach [ord::microns_to_dbu 2]
set stray {}
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[tree_net [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
foreach name $tree_nets {
  set net [[ord::get_db_block] findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  array unset length
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {![info exists length([$layer getName])]} { set length([$layer getName]) 0.0 }
    set length([$layer getName]) [expr {$length([$layer getName]) + [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]}]
    if {[$layer getRoutingLevel] >= 6} continue
    set near 0
    foreach pin $pins {
      if {[$box xMax] >= [$pin xMin] - $reach && [$box xMin] <= [$pin xMax] + $reach &&
          [$box yMax] >= [$pin yMin] - $reach && [$box yMin] <= [$pin yMax] + $reach &&
          max([$box dx], [$box dy]) <= 2 * $reach + max([$pin dx], [$pin dy])} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend stray [format "%s %s %.1f um at (%.1f, %.1f)" $name [$layer getName] \
        [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  foreach layer [lsort [array names length]] {
    puts $layers [format "%-20s %s %8.1f" $name $layer $length($layer)]
  }
}
puts $layers "\n[llength $stray] H-tree guides below M6 away from a pin"
foreach line $stray {
  puts $layers $line
}
close $layers
if {[llength $stray]} {
  utl::warn FLW 22 "[llength $stray] H-tree guides below M6 away from a pin, see 5_1_htree_layers.txt"
}

# REPORTS
estimate_parasitics -global_routing
read_port_reference $::env(TOP_SDC)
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

# REPAIR ON ROUTES
# Timing is repaired on the global route's parasitics as after the tree. Incremental routing is
# left out, as in the engine, and the detailed route stage routes the repaired database afresh.
source $::env(TOP_FLOW_DIR)/channel_nets.tcl
channel_nets_fixed 1
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 120
channel_nets_fixed 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
# The inner margin is left to the tree stage: insert_buffer here dropped the global routes, and
# check_antennas then stopped the stage with ANT-0008 (run t17).
repair_boundary_hold $::env(TOP_HOLD_MARGIN) 0 1
source $::env(TOP_FLOW_DIR)/port_budget_repair.tcl
repair_port_budgets_late 10 -global_routing
repair_port_budgets 5 12 -global_routing

# Hold and budget cells come after the first pass, and run t15 signed off with 18 pins over the
# slew limit behind them and behind resized drivers (up to 0.347 ns at SS against 0.32).
# Run t17 signed off with 8 pins over it (0.336 ns at most), all on three egress flop outputs that
# drive a scan input and one or two gates. Estimated at placement on t17's global route database,
# _13538_ read 0.242 ns, under the 0.256 ns that a 20% margin leaves, and 0.336 ns once routed.
# Both passes here take 30%. The pass runs on placement parasitics: on the global route's, the nets
# that the budget repair has just made have no routes, and repair_design crashed on them (t23).
estimate_parasitics -placement
channel_nets_fixed 1
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 120
channel_nets_fixed 0

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
read_port_reference $::env(TOP_SDC)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_1_repair_hold.rpt
with_output_to_variable timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
set summary [open $reports/5_1_repair.txt w]
puts $summary $timing
close $summary
puts [exec cat $reports/5_1_repair.txt]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so nothing is repaired,
# and the check runs after detailed routing. Here, after the budget cells, it found no global
# routes and stopped the stage (ANT-0008, runs t16 and t17).

write_db $::env(OUT_DIR)/5_1_grt.odb
