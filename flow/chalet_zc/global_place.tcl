source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

# CONSTRAINTS
read_constraints $::env(TOP_SDC)
check_constrained

# CELLS AND LAYERS
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# EAST PORT BLOCK
# Each lane's slots, their clock gates, its read pointer copies, its slot valid bits and its output
# selects are fenced into the east port block beside the lane's pins. read_slot, which selects
# out_valid for every lane, goes with lane 1 next to out_ready. The selects have no names, so they
# are found by tracing back from the lane's ports to the first register.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set port_fields {valid 1 sector 2 size 2 addr 48 data 256}
foreach bterm [$block getBTerms] {
  if {![regexp {^out_(valid|sector|size|addr|data)\[([0-9]+)\]$} [$bterm getName] -> field bit]} continue
  set lane [expr {$bit / [dict get $port_fields $field]}]
  set y [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$y yMin] + [$y yMax]) / 2}]
  lappend lane_ports($lane) $bterm
  set low($lane) [expr {[info exists low($lane)] ? min($low($lane), $y) : $y}]
  set high($lane) [expr {[info exists high($lane)] ? max($high($lane), $y) : $y}]
}

set lanes [lsort -command {apply {{a b} {expr {$::low($a) - $::low($b)}}}} [array names lane_ports]]
set east_engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_engines [expr {max($east_engines, [[$inst getBBox] xMax])}]
  }
}
set fence_left [expr {$east_engines + [ord::microns_to_dbu $::env(TOP_MACRO_HALO_UM)]}]
set fence_right [$die xMax]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set lane [lindex $lanes $index]
  if {$index == 0} {
    set bottom [expr {$low($lane) - $row_height}]
  } else {
    set below [lindex $lanes [expr {$index - 1}]]
    set bottom [expr {($high($below) + $low($lane)) / 2}]
  }
  if {$index == [llength $lanes] - 1} {
    set top [expr {$high($lane) + $row_height}]
  } else {
    set above [lindex $lanes [expr {$index + 1}]]
    set top [expr {($high($lane) + $low($above)) / 2}]
  }
  set fence_box($lane) [list $fence_left [expr {round(double($bottom) / $row_height) * $row_height}] \
    $fence_right [expr {round(double($top) / $row_height) * $row_height}]]
}

# The database keeps the netlist's escapes, so a bracket in a name may stand behind a backslash.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_egress\.g_east\[([0-9])\]\.(slot_sector\[|g_slot\[[0-9]\]\.u_gate\.gate$|g_slice\[[0-9]+\]\.read_copy)} $name -> lane]} {
    lappend lane_cells($lane) $inst
  } elseif {[regexp {^u_egress\.slot_valid\[([0-9]+)\]} $name -> bit]} {
    lappend lane_cells([expr {$bit % 4}]) $inst
  } elseif {[string match {u_egress.read_slot$*} $name]} {
    lappend lane_cells(1) $inst
  }
}

foreach lane $lanes {
  set named [llength $lane_cells($lane)]
  set seen [dict create]
  set pending [lmap bterm $lane_ports($lane) {$bterm getNet}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
      dict set seen [$inst getName] 1
      lappend lane_cells($lane) $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  lassign $fence_box($lane) x1 y1 x2 y2
  set region [odb::dbRegion_create $block east_lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region east_lane$lane]
  set area 0
  foreach inst $lane_cells($lane) {
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set fill [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
  puts [format "east lane %d: %d named cells and %d selects, %.1f um2 in %.2f x %.2f um at (%.2f, %.2f), %.0f%% full" \
    $lane $named [expr {[llength $lane_cells($lane)] - $named}] [expr {$area / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]}] \
    [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [expr {100 * $fill}]]
}

# GLOBAL PLACEMENT
# The band and port blocks hold several times the spine's area, so a local density target keeps
# the registers beside the pins that they serve.
# The placer charges every placement blockage to each fence as well, which gave the fences a
# negative free area and made the placement diverge (GPL-0305). The channels have no rows, so their
# blockages are lifted while the placer runs and put back after it.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1 \
  -skip_io
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
}

# The fences go once the placer has filled them. The legaliser crashes in its padding check while
# any region exists, and it moves the fenced cells only a site or two.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DIR)/3_1_global_place.odb
