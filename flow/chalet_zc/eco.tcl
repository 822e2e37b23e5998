source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# NAMES
# The channel repeaters carry the names of the nets that they drive, and the SPEF node of such a
# net reads as a pin of the cell, so the net would lose its parasitics here (222 nets in the clean
# run of f1b053f, STA-1652). They are renamed in both sessions, before extraction, as in the final
# stage.
source [file dirname $::env(LIBS_TCL)]/cell_names.tcl
rename_cells_apart_from_nets

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_PNR)
source $::env(TOP_FLOW_DIR)/route_layers.tcl
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED PARASITICS
# The port reference register is picked again once the SPEF is read, before and after the repair.
# Extraction rewrites the routed wires without the router's patches, and a detailed route after it
# in the same session then found 192,285 violations by a fifth of its first pass (against 514 on
# the same nets without it). The routed database is therefore extracted in a session of its own,
# and this one reads the SPEF.
source [file dirname $::env(LIBS_TCL)]/eco_route.tcl
set ::eco_after_spef {read_port_reference $::env(TOP_SDC)}
set before [eco_parasitics $::env(OUT_DIR)/5_3_eco_input.spef $reports/5_3_eco_before.rpt]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_3_eco_before_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/5_3_eco_before_setup.rpt

# HOLD CELLS THAT TAKE SETUP
# repair_timing -hold weighs a hold cell's delay at FF against the setup slack at SS, where an HB
# cell is about three times as slow, and it puts the cell on the first net of the path that seems
# to allow it. On the routed top of run t33 it put an HB4xp67 (187 ps at SS) on the out_ready net,
# ahead of the gate that every east slot valid bit shares, and took u_egress.slot_valid[6] from
# +80.5 to -107.2 ps. Here a new cell whose output is left with negative setup slack is taken
# out, the net that drives it is held, and the repair runs again, so that the delay goes further
# down the path. Three rounds at most; the held nets are let go at the end.
proc eco_guarded_hold {margin} {
  set block [ord::get_db_block]
  set held {}
  for {set round 1} {$round <= 3} {incr round} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_boundary_hold $margin 0 1
    set taken {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} continue
      set output [get_pins -quiet $name/Y]
      if {$output ne "" && [get_property $output slack_max] < 0} {
        lappend taken $name
      }
    }
    puts "eco hold round $round: [llength $taken] new cells leave setup slack below 0"
    if {![llength $taken]} break
    # The net that drives the first cell of each chain stays once the cells are out.
    set drivers {}
    foreach name $taken {
      set net [[[$block findInst $name] findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $taken [[$iterm getInst] getName]] < 0} {
          lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend drivers [$bterm getName]
      }
      puts "eco hold round $round: $name ([[[$block findInst $name] getMaster] getName]) taken out"
    }
    remove_buffers {*}[get_cells $taken]
    foreach driver [lsort -unique $drivers] {
      set pin [get_pins -quiet $driver]
      set net [expr {$pin ne "" ? [get_nets -of_objects $pin] : [get_nets -quiet $driver]}]
      if {$net ne ""} {
        set_dont_touch $net
        lappend held $net
        puts "eco hold round $round: net [get_full_name $net] held"
      }
    }
  }
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# SNAPSHOT
remove_fillers
eco_snapshot
global_route -start_incremental

# USEFUL SKEW
# A flop that misses setup and is clocked early gets delay on its clock pin, as in the engine. No
# flop is made later than 30 ps after the spine mean, which keeps the port registers inside their
# window. insert_buffer crashes until the placer has run once in the session.
detailed_placement -incremental
set spine_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
eco_useful_skew $::env(TOP_DELAY_BUFFER) 25.0 $::env(TOP_HOLD_MARGIN) [list $spine_clocks 30.0]

# REPAIR
# Setup first, then hold, then slew once more, since hold cells are sized for delay. Hold and the
# port budgets are repaired as at global route: the boundary margin on the engine pins and on the
# registers that input ports reach, no inner margin (it took 392 delay cells in the first try on the
# clean run of f1b053f), and the budget figures over their SS limit and under their FF one, with the
# nets that the budget repair changes estimated again alone. The channel nets stay as routed.
source $::env(TOP_FLOW_DIR)/channel_nets.tcl
channel_nets_fixed 1
repair_design -slew_margin 20 -cap_margin 20
channel_nets_fixed 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50 -skip_buffer_removal
source $::env(TOP_FLOW_DIR)/hold_repair.tcl
eco_guarded_hold $::env(TOP_HOLD_MARGIN)
source $::env(TOP_FLOW_DIR)/port_budget_repair.tcl
repair_port_budgets_late 5 -changed 4 1
repair_port_budgets 5 5 -changed
channel_nets_fixed 1
repair_design -slew_margin 20 -cap_margin 20
channel_nets_fixed 0

# LEGALISATION AND ROUTES
eco_legalise
eco_reroute $reports/5_3_eco
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
eco_detailed_route $reports/5_3_eco
global_connect
check_supplies
check_antennas

# CHECK
eco_finish $::env(OUT_DIR)/5_3_eco.odb $::env(OUT_DIR)/5_3_eco_output.spef $reports/5_3_eco $before $started
