source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set block [ord::get_db_block]

# RESERVED ROUTE
# The floorplan's script gives the segments and taps. The corridor's blockages go, so that the
# router can lay the tree's own wires there.
source $::env(OUT_DIR)/htree.tcl
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# TREE BUFFERS
# The root stands in the band where the trunk meets the bar. It drives the whole bar, the four stubs
# and the spine's tap buffer, which starts the spine's own tree (61 fF in all). A buffer at each
# engine column cost 74 ps of insertion at SS and was left out.
proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $::env(TOP_HTREE_BUFFER)]
  set inst [odb::dbInst_create $block $cell $name]
  set left [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}]
  set bottom [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The spine's tap buffer stands at the west end of the bar, where the west stubs leave it, so that
# its wire from the root is the engines' less one 20 um stub. At the floorplan's tap, a quarter of
# the way out, it read 35 ps ahead of the engine taps at SS.
lassign $htree_segment(trunk) layer x1 y1 root_x root_y
lassign $htree_segment(bar_west) layer west_x
set buffers [list [place_buffer htree_root $root_x $root_y] [place_buffer htree_spine_tap $west_x $root_y]]
lassign $buffers root spine_tap

# NETS
# clk keeps only the trunk to the root. Every spine sink moves behind the spine's tap.
set clock [$block findNet clk]
set bar [new_clock_net htree_bar]
set spine [new_clock_net htree_spine]
set engines 0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect $bar
    incr engines
  } else {
    $iterm connect $spine
  }
}
if {$engines != 4} {
  utl::error FLW 20 "clk reaches $engines engine pins, not 4"
}
[$root findITerm A] connect $clock
[$root findITerm Y] connect $bar
[$spine_tap findITerm A] connect $bar
[$spine_tap findITerm Y] connect $spine

# LEGALISATION
detailed_placement
foreach buffer $buffers {
  $buffer setPlacementStatus FIRM
}
check_placement -verbose
global_connect
check_supplies

# TAP ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_report $::env(REPORT_DIR)/4_2_htree_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

write_db $::env(OUT_DIR)/4_2_htree.odb
