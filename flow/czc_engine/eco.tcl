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
# An instance that carries its net's name makes the SPEF node of that net read as a pin of the
# instance, so the net loses its parasitics. Such an instance takes a suffix, as at the final stage.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
  }
}

# EXTRACTED PARASITICS
# Repair reads the routed wires of every net it leaves alone. The parasitics source is set to
# placement without an estimate, so that a net that repair changes is estimated and no other.
proc extracted_timing {spef report} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  puts [exec cat $report]
}

define_process_corner -ext_model_index 0 X
extracted_timing $::env(OUT_DIR)/6_3_eco_input.spef $reports/6_3_eco_before.rpt
set setup_before [sta::format_time [sta::worst_slack_cmd max] 1]
set hold_before [sta::format_time [sta::worst_slack_cmd min] 1]
set slew_before [sta::max_slew_violation_count]
est::set_parasitics_src placement

# SNAPSHOT
# A net counts as changed when its pins differ, or when any cell on it is new, moved, flipped or
# of another master.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUST)
global_route -start_incremental

# USEFUL SKEW
# The last setup misses end on flops that are clocked early among their neighbours. Each such flop
# gets up to three delay buffers in front of its clock pin, no more than its own outgoing paths
# and the hold at its D pin can give up, 10 ps kept on each. Its SI pin is left to the shift hold
# repair below. The endpoints are read first, since a netlist change invalidates the paths.
# insert_buffer legalises each new buffer, which crashes (SIGFPE in the detailed placer) until the
# placer has run once in the session. It appends one counter to both names, so the buffer and its
# net need prefixes of their own: with one prefix, run e6 gave 29 instances the names of their nets,
# which the netlist cannot hold and the parasitics then miss.
detailed_placement -incremental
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
# As at global route: setup first, then hold with scan_en free. A net that repair creates is
# judged on its placed estimate, which fell up to 22 ps short of the routed slew in run e4c (a
# BUFx2 on a 90 um net, a hold buffer on an SRAM input), so this stage repairs to a wider slew
# margin, and slew is repaired once more after the hold buffers, which are sized for delay.
# Buffer removal is left out. Removing a buffer merges the routes of its two nets, and on guides
# read back from the routed database that stops with GRT-0703 (no segment at the pin), which
# ended the first try on run e9.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file dirname [info script]]/scan_hold.tcl
repair_scan_hold scan_hold_eco $::env(HOLD_MARGIN) {}
# On the routed database, hold repair can stop with RSZ-3009 when it picks an input port as the
# place for a buffer. What it repaired until then stays, and the stage goes on.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN)} message]} {
  puts "eco: hold repair stopped: $message"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

# LEGALISATION
# Every cell that repair left alone is locked, so that only new and resized cells move. A full
# legalisation puts every mirrored cell back in its row's orientation (14,573 cells on the routed
# database of run e6), which leaves their wires off their pins.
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

# CHANGED NETS
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, [dict size $changed_cells] cells changed, [llength $rerouted] nets to route"

# GLOBAL ROUTE
# Detailed routing saved its guides for every net, and the detailed router routes every net that
# has guides, over the wires that it already has. With all guides kept, run e9 reached 1.97
# million violations within the first pass (track assignment took every net, as in a full route).
# The incremental global route reads the saved guides as the congestion of the untouched nets and
# writes new ones for the changed nets. The guides of every net that keeps its wire are then
# cleared, so that the detailed router leaves those wires alone.
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 15 "eco: $unguided nets to be routed have no guides"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# DETAILED ROUTE
# Cells next to a change can lose the access point that an untouched net's wire lands on, and the
# router then stops with DRT-1231 about ten minutes in. The nets it names lose their wires, get
# guides again from an incremental global route (a pin taken off and put back marks the net) and
# the route starts again.
set retries 0
while {[catch {detailed_route -output_drc $reports/6_3_eco_drc.rpt -verbose 1} message]} {
  set stranded {}
  foreach word [regexp -all -inline {[^ \t\n(),]+/[^ \t\n(),]+} $message] {
    set iterm [$block findITerm [string trimright $word .]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend stranded [$iterm getNet]
    }
  }
  if {[llength $stranded] == 0 || [incr retries] > 3} {
    utl::error FLW 14 "eco: detailed route stopped: $message"
  }
  global_route -start_incremental
  foreach net [lsort -unique $stranded] {
    puts "eco: [$net getName] loses its wire after: $message"
    lappend rerouted [$net getName]
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}
global_connect
check_antennas

# CHECK
# The stage must only repair. Setup, hold or slew left worse than the routed database had them
# fails it.
extracted_timing $::env(OUT_DIR)/6_3_eco_output.spef $reports/6_3_eco_after.rpt
set setup_after [sta::format_time [sta::worst_slack_cmd max] 1]
set hold_after [sta::format_time [sta::worst_slack_cmd min] 1]
set slew_after [sta::max_slew_violation_count]
set after [open $reports/6_3_eco_cells.rpt w]
puts $after "nets rerouted [llength $rerouted]"
puts $after "cells added $added"
puts $after "cells changed [dict size $changed_cells]"
puts $after "route retries $retries"
puts $after "setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps"
puts $after "slew violations $slew_before to $slew_after"
puts $after "run time [expr {[clock seconds] - $started}] s"
close $after
puts [exec cat $reports/6_3_eco_cells.rpt]
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) || $slew_after > $slew_before} {
  utl::error FLW 12 "the ECO left timing worse than the routed database"
}

write_db $::env(OUT_DIR)/6_3_eco.odb
