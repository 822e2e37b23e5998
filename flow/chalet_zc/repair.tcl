source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# ENGINE PORT REGISTERS
# A spine register that takes an engine output straight from the pin is moved to the pin, at the
# band's edge. The placer pulled engine 2's sector registers towards the compaction logic, about
# 170 ps of wire from the pins, so they missed the engine's 220 ps output budget (run t15). The long
# wire now follows the register, where it has a whole cycle.
set block [ord::get_db_block]
set band_offset [ord::microns_to_dbu 2]
set moved 0
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock]} continue
  set box [$engine getBBox]
  set north [expr {[$box yMin] > ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set row_y [expr {$north ? [$box yMin] - $band_offset : [$box yMax] + $band_offset}]
  foreach pin [$engine getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} continue
    foreach load [[$pin getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $engine || [[$load getMTerm] getName] ne "D" || ![regexp {^(SDFH|DFF)} [[$flop getMaster] getName]]} continue
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $row_y
      $flop setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "engine port registers moved to their pins: $moved"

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
