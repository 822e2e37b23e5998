source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-$::env(TOP_MAX_LAYER)
set block [ord::get_db_block]

# SCAN NETS
# The functional SDC holds scan_en at 0, which would leave its 11,000 loads and the new chain
# nets unbuffered. Repair sees it free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# CLOCK GATES
# The wrapper names the RVT gate. Its LVT twin has about 17 ps less enable setup at SS, which the
# east gates need, because their enable comes from out_ready within the cycle. Moving those gates
# and their enable logic beside the out_ready pin was tried and lost 187 ps on the reset's path to
# the same enables, so the placer's position stands.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t)_R$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_[lindex [split $::env(TOP_CTS_BUFFER) _] end]]
  }
}

# GATE CLONES
# A gate whose registers lie on both sides of the split is cloned onto the other tap, and the clone
# takes the registers on that side. Each copy then stands at the centre of its own registers. A
# single gate spanned up to 230 um and fired about 140 ps ahead of its registers. A side with fewer
# than 32 of a gate's registers stays with the gate.
set split [[odb::dbIntProperty_find $block htree_split] getValue]
foreach side {west east} {
  set tap_net($side) [$block findNet htree_spine_${side}_net]
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set side_loads(west) {}
  set side_loads(east) {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend side_loads([expr {[lindex [[$iterm getInst] getLocation] 0] < $split ? "west" : "east"}]) $iterm
    }
  }
  set own [expr {[[$gate findITerm CLK] getNet] eq $tap_net(west) ? "west" : "east"}]
  set other [expr {$own eq "west" ? "east" : "west"}]
  set gate_side([$gate getName]) $own
  if {[llength $side_loads($other)] >= 32 && [llength $side_loads($own)] >= 32} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$other"]
    set clone_net [odb::dbNet_create $block "[$output getName]_$other"]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $tap_net($other)
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $side_loads($other) {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[centre $side_loads($other)]
    $clone setPlacementStatus PLACED
    set gate_side([$clone getName]) $other
    incr clones
  }
  if {[llength $side_loads($own)]} {
    $gate setLocation {*}[centre [concat $side_loads($own) [expr {[llength $side_loads($other)] < 32 ? $side_loads($other) : {}}]]]
  }
}
puts "clock gates: $clones clones"

# GATE BRANCHES
# The clock gates of each side take a branch of their own, whose root stands beside the tap buffer
# on the same column net. The tree builder would otherwise hang the branch deep in the ungated tree.
# Behind the tap buffer the gated groups were 18 ps later, and the latest of them set the largest
# insertion.
#
# The root goes in the row above its tap buffer and is made FIRM. The tree builder moves a driver
# that is only PLACED to the centre of its sinks, which left the east root 40 um from its tap in
# run t12, and the legaliser then clears the site for it.
foreach side {west east} {
  set gate_net($side) [odb::dbNet_create $block htree_spine_${side}_gates]
  $gate_net($side) setSigType CLOCK
  set gate_root($side) [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_BUFFER)] htree_spine_${side}_gates_root]
  set tap_box [[$block findInst htree_spine_$side] getBBox]
  set root_y [$tap_box yMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $root_y && [$row_box xMin] <= [$tap_box xMin] && [$row_box xMax] >= [$tap_box xMax]} {
      $gate_root($side) setOrient [$row getOrient]
    }
  }
  $gate_root($side) setLocation [$tap_box xMin] $root_y
  $gate_root($side) setPlacementStatus FIRM
  foreach iterm [$tap_net($side) getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $gate_net($side)
    }
  }
  [$gate_root($side) findITerm A] connect [$block findNet htree_column_${side}_net]
  [$gate_root($side) findITerm Y] connect $gate_net($side)
}

# READ POINTER BRANCH
# The east read pointer copies sit at the east edge, about 110 um from the east tap, at the far
# end of the ungated tree. They arrived 50.8 ps after the spine mean at sign-off in run t14, beyond
# the port register window. They take a branch of their own, whose root stands beside the gate
# branch root and hangs on the gate branch, so that the east column keeps its two spine taps (on
# the column net it made a fifth tap for the flat timing check, run t15). The branch is balanced
# as a group below, and its long wires are split with the gate branch's.
set copy_net [odb::dbNet_create $block htree_spine_east_copies]
$copy_net setSigType CLOCK
set copy_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_BUFFER)] htree_spine_east_copies_root]
$copy_root setOrient [$gate_root(east) getOrient]
$copy_root setLocation [[$gate_root(east) getBBox] xMax] [[$gate_root(east) getBBox] yMin]
$copy_root setPlacementStatus FIRM
set copies 0
foreach inst [$block getInsts] {
  if {[string match {u_egress.g_east*read_copy*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $copy_net
    incr copies
  }
}
[$copy_root findITerm A] connect $gate_net(east)
[$copy_root findITerm Y] connect $copy_net
puts "read pointer branch: $copies registers"

# SPINE TREES
# Each clock gate's output is listed as well, since a gated net is given no tree of its own
# otherwise. The tree builder splits the list at spaces and looks each name up as the database
# spells it, escapes included, so the list is built as a plain string.
set_max_transition -clock_path 60 [get_clocks clk]
set tree_nets "htree_spine_west_net htree_spine_east_net htree_spine_west_gates htree_spine_east_gates htree_spine_east_copies"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append tree_nets " " [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(TOP_CTS_BUFFER) -buf_list $::env(TOP_CTS_BUFFER) \
  -sink_clustering_enable

# FAR REGISTERS
# The tree builder leaves a few registers of a spread group far from their driver: alone on an
# inner net of the tree, or at the end of a leaf net that spans up to 140 um. Their clock pins saw
# up to 129 ps of slew at TT (u_egress.spine_sector[788] in run t12). Each register on an inner
# net, and each register more than 40 um from its leaf buffer, is moved to the leaf net of the
# same tree whose buffer is nearest to it.
set reach [ord::microns_to_dbu 40]
set moved 0
foreach name [split $tree_nets " "] {
  set pending [list [$block findNet $name]]
  set leaves {}
  set far {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set registers {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
        set inner 1
      } elseif {[string match SDFH* $master]} {
        lappend registers $iterm
      }
    }
    if {!$inner && [llength $registers]} {
      lappend leaves [list $net $driver_x $driver_y]
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$inner || $distance > $reach} {
        lappend far [list $iterm $distance]
      }
    }
  }
  foreach item $far {
    lassign $item iterm closest
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $closest} {
        set nearest $net
        set closest $distance
      }
    }
    if {$nearest ne "" && $nearest ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
}
puts "far registers: $moved moved to a nearer leaf net"

# LONG GATE WIRES
# Each side's gate branch has only a dozen sinks, up to 150 um apart, and the tree builder gives
# it one or two leaf buffers, so the gates' CLK pins saw up to 105 ps of slew at SS. On every net
# from the gate branch's root down to a gate, a load more than 40 um from its driver is reached
# through a chain of buffers at most 40 um apart. The tool's own repair of long clock wires can't
# be used, because it also buffers the H-tree's trunk and bar.
proc split_long_wires {net limit} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x0 y0
  set inserted 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set output [[$load getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
    lassign [[$load getInst] getLocation] x1 y1
    set count [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $limit)) - 1}]
    if {$count < 1} continue
    set source $net
    for {set index 1} {$index <= $count} {incr index} {
      set name "[$net getName]_wire_[incr ::wire_buffers]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_BUFFER)] $name]
      $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
      $buffer setPlacementStatus PLACED
      set next [odb::dbNet_create $block ${name}_net]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $next
      set source $next
    }
    $load disconnect
    $load connect $source
    incr inserted $count
  }
  return $inserted
}

set ::wire_buffers 0
set limit [ord::microns_to_dbu 40]
set branch_nets {}
foreach root [list $gate_root(west) $gate_root(east)] {
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend branch_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
foreach net $branch_nets {
  split_long_wires $net $limit
}
puts "gate branches: $::wire_buffers buffers on wires over 40 um"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_report $::env(REPORT_DIR)/4_3_tree_taps_before.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

# GROUPS
# Every spine register belongs to the ungated group of its side or to the group of the clock gate
# above it.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
  set group ""
  set load $pin
  while {1} {
    set source [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {$source eq ""} break
    set cell [get_cells -of_objects $source]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      set group [get_full_name $cell]
      set gates($group) [sta::sta_to_db_inst $cell]
      break
    }
    if {[get_full_name $cell] in {htree_spine_west htree_spine_east}} {
      set group "ungated [lindex [split [get_full_name $cell] _] end]"
      break
    }
    if {[get_full_name $cell] eq "htree_spine_east_copies_root"} {
      set group "read pointers east"
      break
    }
    if {![string match BUF* $reference]} break
    set load [get_pins [get_full_name $cell]/A]
  }
  lappend groups($group) $pin
}
foreach group [array names groups] {
  set tree_mean($group) [mean_arrival $groups($group)]
  if {[info exists gates($group)]} {
    set group_side($group) $gate_side([$gates($group) getName])
  } else {
    set group_side($group) [lindex $group end]
  }
}

# BALANCE WITH THE ENGINES
# The spine's registers must arrive with the engines' at SS, that is the engine taps' mean arrival
# plus the engines' mean insertion. Each round puts one delay buffer ahead of every group that is
# still early by more than half a buffer: ahead of its side's ungated tree root, or ahead of a gate's
# CLK. A group that arrives late is left as it is. No delay goes on a leaf net, where one small
# buffer drives many clock pins.
set engine_clocks [get_pins -of_objects [get_cells -filter "ref_name == czc_engine" *] -filter "name == clk"]
set target [expr {[mean_arrival $engine_clocks] + [lindex $::env(TOP_ENGINE_INSERTION_SS) 1]}]
proc delay_ahead {loads name} {
  set block [ord::get_db_block]
  set first [lindex $loads 0]
  set source [$first getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] $name]
  $buffer setLocation {*}[[$first getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

proc tap_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set step 25.0
set delays 0
foreach side {west east} {
  set ungated_root($side) [tap_loads [[[$block findInst htree_spine_$side] findITerm Y] getNet]]
}

# GROUP DELAY
for {set round 0} {$round < 10} {incr round} {
  set inserted 0
  foreach group [array names groups] {
    set short [expr {$target - [mean_arrival $groups($group)]}]
    if {$short < $step / 2} continue
    if {[info exists gates($group)]} {
      set loads [list [$gates($group) findITerm CLK]]
    } elseif {$group eq "read pointers east"} {
      set loads [list [$copy_root findITerm A]]
    } else {
      set loads $ungated_root($group_side($group))
    }
    delay_ahead $loads spine_delay_$delays
    incr delays
    incr inserted
  }
  if {!$inserted} break
  estimate_parasitics -placement
}

# PORT REGISTERS
# Port budgets count from the mean arrival at the spine's registers, and sign-off holds the
# registers on port paths within 5% of the period of that mean at SS, TT and FF. The registers that
# a functional input reaches, or that launch to an output, are found, and each leaf net whose
# latest port register is more than 30 ps early gets delay buffers ahead of its driver's input,
# until it is no more than 30 ps early. The leaf buffer keeps its own load, so its slew is
# unchanged. Late ones stay as they are. Scan ports are left out: their shift paths have a 4 ns
# budget.
set spine_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en} && ![string match scan_in* [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set port_cells [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs timing] {
  if {[get_property $pin is_port] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  if {[string match SDFH* [get_property $cell ref_name]]} {
    dict set port_cells [get_full_name $cell] $cell
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs timing] {
  if {[get_property $pin is_port] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  if {[string match SDFH* [get_property $cell ref_name]]} {
    dict set port_cells [get_full_name $cell] $cell
  }
}
set port_leaves [dict create]
dict for {name cell} $port_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict lappend port_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}

set port_delays 0
for {set round 0} {$round < 3} {incr round} {
  set spine_mean [mean_arrival $spine_clocks]
  set inserted 0
  dict for {net_name pins} $port_leaves {
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set count [expr {int(ceil(($spine_mean - 30.0 - $latest) / $step))}]
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL" || $count < 1} continue
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead [list [$driver findITerm A]] spine_port_delay_$port_delays
      incr port_delays
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
set spine_mean [mean_arrival $spine_clocks]
set port_pins [concat {*}[dict values $port_leaves]]
foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} {
  set arrivals [lmap pin $spine_clocks {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offsets [lmap pin $port_pins {expr {[get_property $pin $property] - $mean}}]
  set outside [llength [lsearch -all -not -regexp [lmap offset $offsets {expr {abs($offset) <= 44.45}}] {^1$}]]
  puts [format "port registers at %s: %d on %d leaf nets, %d delay buffers, %.1f to %+.1f ps about the mean of %.1f ps, %d beyond 44.45 ps" \
    $corner [dict size $port_cells] [dict size $port_leaves] $port_delays \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $outside]
}

set balance [open $::env(REPORT_DIR)/4_3_tree_groups.rpt w]
puts $balance [format "target %.1f ps at SS, %d delay buffers, %d gate clones" $target $delays $clones]
foreach group [lsort [array names groups]] {
  set arrivals [lmap pin $groups($group) {get_property $pin arrival_max_rise}]
  puts $balance [format "%-44s %-4s %5d registers, mean %.1f ps (tree alone %.1f), %.1f to %.1f ps" $group $group_side($group) \
    [llength $groups($group)] [mean_arrival $groups($group)] $tree_mean($group) [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $balance
puts [exec cat $::env(REPORT_DIR)/4_3_tree_groups.rpt]

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORT_DIR)/4_3_tree_skew.rpt
set tap_report $::env(REPORT_DIR)/4_3_tree_taps.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

write_db $::env(OUT_DIR)/4_3_tree.odb
