source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set block [ord::get_db_block]

# RESERVED ROUTE
# The floorplan's script gives the segments and taps. The corridor's blockages go, so that the
# router can lay the tree's own wires there.
source $::env(OUT_DIR)/htree.tcl
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# TREE BUFFERS
# The root stands in the band where the trunk meets the bar and drives the bar alone. A column
# buffer at each end of the bar drives that column's two stubs and the spine tap buffer beside it.
# With the root driving the whole bar and all four stubs (61 fF), the engine clk pins saw up to
# 145 ps of slew at SS. The tap buffers and the engines' leaf buffers each drive a single light
# load, where a BUFx12f is about 8 ps faster at SS than a BUFx24 with the same input. Nets end in
# _net, because an instance and a net of one name make the SPEF's nodes of that net read as pins
# of the instance.
proc place_buffer {name x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::env(TOP_HTREE_BUFFER) }
  set cell [[ord::get_db] findMaster $master]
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

lassign $htree_segment(trunk) layer x1 y1 root_x root_y
set root [place_buffer htree_root $root_x $root_y]
set bar [new_clock_net htree_bar]
set buffers [list $root]
foreach side {west east} {
  lassign $htree_tap(spine_$side) x y
  set column($side) [place_buffer htree_column_$side $x $y]
  set column_net($side) [new_clock_net htree_column_${side}_net]
  [$column($side) findITerm A] connect $bar
  [$column($side) findITerm Y] connect $column_net($side)
  set tap($side) [place_buffer htree_spine_$side $x [expr {$y + 1.08}] $::env(TOP_LEAF_BUFFER)]
  set tap_net($side) [new_clock_net htree_spine_${side}_net]
  [$tap($side) findITerm A] connect $column_net($side)
  [$tap($side) findITerm Y] connect $tap_net($side)
  lappend buffers $column($side) $tap($side)
}

# NETS
# clk keeps only the trunk to the root. Each engine pin goes to its column, and each spine sink to
# the tap on its side of a split line. The line is the centre of the widest stretch between the
# taps that holds no register, which falls between the ingress of streams 0 and 2 and the rest of
# the band. A split at the trunk left 129 registers of stream 1's ingress on the west tap, 100 um
# from it, and the tree reached them 60 ps late. A clock gate goes by the mean position of its
# registers, since the gates stand near the trunk. The split is kept on the block for the tree stage.
# Spare flops are left out of the search. They stand in the gaps, and with them the split moved
# west of the engine 0 and 2 sector registers, whose gates then hung on the east tap.
set clock [$block findNet clk]
set positions {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend positions [lindex [$inst getLocation] 0]
  }
}
set west_tap [ord::microns_to_dbu [lindex $htree_tap(spine_west) 0]]
set east_tap [ord::microns_to_dbu [lindex $htree_tap(spine_east) 0]]
set previous $west_tap
set widest 0
foreach x [lsort -integer $positions] {
  if {$x <= $west_tap} continue
  if {$x >= $east_tap} break
  if {$x - $previous > $widest} {
    set widest [expr {$x - $previous}]
    set split [expr {($x + $previous) / 2}]
  }
  set previous $x
}
odb::dbIntProperty_create $block htree_split $split
puts [format "spine taps split at x %.1f um, in a gap of %.1f um" [ord::dbu_to_microns $split] [ord::dbu_to_microns $widest]]

proc sink_x {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [lindex [$inst getLocation] 0]
  }
  set total 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr total [lindex [[$load getInst] getLocation] 0]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}
set engines 0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  set side [expr {[sink_x $iterm] < $split ? "west" : "east"}]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect $column_net($side)
    incr engines
  } else {
    $iterm connect $tap_net($side)
  }
}
if {$engines != 4} {
  utl::error FLW 20 "clk reaches $engines engine pins, not 4"
}
[$root findITerm A] connect $clock
[$root findITerm Y] connect $bar

# LEAF BUFFERS
# Each engine pin hangs from a buffer of its own, placed in the band half a micron outside the
# engine's halo, at its pin. The global router holds only the clock nets that drive no register
# clock to the clock layers (M6 and M7), and it counts an engine pin as a register clock, so a
# column net that reached the engines directly was routed on M2 to M5.
set leaf_cell [[ord::get_db] findMaster $::env(TOP_LEAF_BUFFER)]
set halo [ord::microns_to_dbu [expr {$::env(TOP_MACRO_HALO_UM) + 0.5}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set column_feed [$pin getNet]
  set box [$pin getBBox]
  set engine [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$leaf_cell getWidth] / 2}]
  if {[$box yMin] - [$engine yMin] < [$engine yMax] - [$box yMax]} {
    set y [expr {[$engine yMin] - $halo - [$leaf_cell getHeight]}]
  } else {
    set y [expr {[$engine yMax] + $halo}]
  }
  set leaf [odb::dbInst_create $block $leaf_cell htree_leaf_[$inst getName]]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [new_clock_net htree_leaf_[$inst getName]_net]
  $pin disconnect
  $pin connect $leaf_net
  [$leaf findITerm A] connect $column_feed
  [$leaf findITerm Y] connect $leaf_net
  lappend buffers $leaf
}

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
