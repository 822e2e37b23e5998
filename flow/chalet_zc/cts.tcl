source $::env(TOP_FLOW_DIR)/load.tcl
source $::env(TOP_FLOW_DIR)/checks.tcl

read_constraints $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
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

# GATE BRANCH
# The clock gates take a branch of their own at the spine's tap. The tree builder would otherwise
# hang the branch deep in the ungated tree. The branch is driven from the bar while the trees are
# built, and moves behind the tap buffer after, so that both share the delay that balances them
# with the engines.
set tap_net [$block findNet htree_spine]
set gate_net [odb::dbNet_create $block htree_spine_gates]
$gate_net setSigType CLOCK
set gate_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CTS_BUFFER)] htree_spine_gates_root]
$gate_root setLocation {*}[[$block findInst htree_spine_tap] getLocation]
$gate_root setPlacementStatus PLACED
foreach iterm [$tap_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $gate_net
  }
}
[$gate_root findITerm A] connect [$block findNet htree_bar]
[$gate_root findITerm Y] connect $gate_net

# SPINE TREE
# Each clock gate's output is listed as well, since a gated net is given no tree of its own
# otherwise. The tree builder splits the list at spaces and looks each name up as the database
# spells it, escapes included, so the list is built as a plain string.
set tree_nets "htree_spine htree_spine_gates"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append tree_nets " " [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(TOP_CTS_BUFFER) -buf_list $::env(TOP_CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_report $::env(REPORT_DIR)/4_3_tree_taps_before.rpt
source $::env(TOP_FLOW_DIR)/clock_taps.tcl

# GROUPS
# Every spine register belongs to the ungated group or to the group of the clock gate above it.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set groups(ungated) {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"] {
  set group ungated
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
    if {![string match BUF* $reference]} break
    set load [get_pins [get_full_name $cell]/A]
  }
  lappend groups($group) $pin
}

# BALANCE WITH THE ENGINES
# The spine's registers must arrive with the engines' at SS, that is the engine taps' mean arrival
# plus the engines' mean insertion. Delay that every group needs goes into one chain behind the tap
# buffer, which both branches share. Hold paths between the groups then see OCV only on the short
# trees below it. Each later round puts one delay buffer ahead of every group that is still early by
# more than half a buffer: ahead of the ungated tree's root, or ahead of a gate's CLK. A group that
# arrives late is left as it is.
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

set step 20.0
set delays 0
set tap [$block findInst htree_spine_tap]
set ungated_root {}
foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ungated_root $iterm
  }
}
set gate_input [$gate_root findITerm A]
$gate_input disconnect
$gate_input connect [[$tap findITerm Y] getNet]
estimate_parasitics -placement

# SHARED DELAY
for {set round 0} {$round < 20} {incr round} {
  set shortest [expr {$target - [mean_arrival $groups(ungated)]}]
  foreach group [array names groups] {
    set shortest [expr {min($shortest, $target - [mean_arrival $groups($group)])}]
  }
  if {$shortest < $step} break
  set loads {}
  foreach iterm [[$gate_input getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  delay_ahead $loads spine_delay_$delays
  incr delays
  estimate_parasitics -placement
}
set shared $delays

# GROUP DELAY
for {set round 0} {$round < 10} {incr round} {
  set inserted 0
  foreach group [array names groups] {
    set short [expr {$target - [mean_arrival $groups($group)]}]
    if {$short < $step / 2} continue
    if {$group eq "ungated"} {
      set loads $ungated_root
    } else {
      set loads [list [$gates($group) findITerm CLK]]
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
# registers on port paths within 5% of the period of that mean. The tree leaves port registers at
# the die's edges early: in_ready about 115 ps and the east register and its state copies up to
# 100 ps, so rst_n and out_ready then miss setup into them. The registers that a functional input
# reaches, or that launch to an output, get delay buffers ahead of their clock pins, a chain for
# each leaf net, until the latest of them on that leaf arrives with the mean. Late ones stay as
# they are. Scan ports are left out: their shift paths have a 4 ns budget.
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
set port_iterms [dict create]
dict for {name cell} $port_cells {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  dict lappend port_leaves $net_name $pin
  dict lappend port_iterms $net_name [sta::sta_to_db_pin $pin]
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
    set count [expr {int(round(($spine_mean - $latest) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_ahead [dict get $port_iterms $net_name] spine_port_delay_$port_delays
      incr port_delays
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
set port_arrivals {}
dict for {net_name pins} $port_leaves {
  foreach pin $pins {
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
}
set spine_mean [mean_arrival $spine_clocks]
puts [format "port registers: %d on %d leaf nets, %d delay buffers; at SS %.1f to %.1f ps against a mean of %.1f ps" \
  [dict size $port_cells] [dict size $port_leaves] $port_delays \
  [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $spine_mean]

set balance [open $::env(REPORT_DIR)/4_3_tree_groups.rpt w]
puts $balance [format "target %.1f ps at SS, %d delay buffers, %d of them shared" $target $delays $shared]
foreach group [lsort [array names groups]] {
  puts $balance [format "%-40s %5d registers, mean %.1f ps" $group [llength $groups($group)] [mean_arrival $groups($group)]]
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
