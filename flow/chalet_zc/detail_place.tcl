source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT_DIR)/3_3_detail_place.odb

# TIMING
# Clocks are still ideal here: slack at SS for setup and at FF for hold, both with the SDC's 5% OCV.
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
# Both corners are loaded, so each figure is the worse of SS and FF: SS for setup, FF for hold.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
set timing [with_output_to_variable found {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}]
set timing $found
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match "*TAPCELL*" [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# EAST PORT BLOCK
set block [ord::get_db_block]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set east_registers 0
set east_inside 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_egress\.(g_east\[[0-9]\]\.(slot_sector|g_slice\[[0-9]+\]\.read_copy)|slot_valid|read_slot)} $name]} {
    incr east_registers
    if {[lindex [$inst getLocation] 0] >= $east_edge} {
      incr east_inside
    }
  }
}

set summary [open $reports/3_place.txt w]
puts $summary [format "spine cells %d, cell area %.1f um2" $cells $area]
puts $summary [format "east slot, valid and pointer registers in the east port block: %d of %d" $east_inside $east_registers]
puts $summary [string trim $timing]
close $summary
puts [read [open $reports/3_place.txt]]
