source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# STALL REGISTERS
# Each stall register goes to the middle of the sector_stall pins that it drives. Its next state
# comes from out_ready with about 500 ps to spare, while an engine gives the pin 180 ps. Left to
# the placer beside the east logic, stall_west stood about 200 um from engines 0 and 2 and missed
# by 64 ps at global route (trial t16).
set block [ord::get_db_block]
foreach {register engines} {stall_west {u_engine0 u_engine2} stall_east {u_engine1 u_engine3}} {
  set flop [$block findInst "u_egress.${register}\$_DFF_P_"]
  if {$flop eq "NULL"} {
    utl::error FLW 18 "stall register $register not found"
  }
  set x 0
  set y 0
  foreach engine $engines {
    lassign [[$block findITerm $engine/sector_stall] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  # The inverter that fans the stall out goes along, or it would stay where the placer put it.
  set cells [list $flop]
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set next [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} break
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  foreach cell $cells {
    $cell setLocation [expr {$x / [llength $engines]}] [expr {$y / [llength $engines]}]
    $cell setPlacementStatus PLACED
  }
  puts [format "%s and %d cells after it placed at (%.1f, %.1f) um" $register [expr {[llength $cells] - 1}] [ord::dbu_to_microns [expr {$x / [llength $engines]}]] \
    [ord::dbu_to_microns [expr {$y / [llength $engines]}]]]
}

# PORT BUFFERS
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_R

source $::env(TOP_FLOW_DIR)/channel_repeaters.tcl
source $::env(TOP_FLOW_DIR)/channel_nets.tcl

# ELECTRICAL AND SETUP REPAIR
channel_nets_fixed 1
repair_design -slew_margin 20 -cap_margin 20
channel_nets_fixed 0
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 50

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DIR)/3_2_repair.odb
