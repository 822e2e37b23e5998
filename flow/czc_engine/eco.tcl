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

# NETLIST BEFORE REPAIR
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# As at global route: setup first, then hold with scan_en free.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_eco $::env(HOLD_MARGIN) {}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
# Cells that repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed
# again. Every other wire stays.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $touched nets rerouted, $added cells added"
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

# ROUTE AND FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
detailed_route -output_drc $reports/6_3_eco_drc.rpt -save_guide_updates -verbose 1
global_connect
check_antennas

set after [open $reports/6_3_eco_cells.rpt w]
puts $after "nets rerouted $touched"
puts $after "cells added $added"
close $after

write_db $::env(OUT_DIR)/6_3_eco.odb
