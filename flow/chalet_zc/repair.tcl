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

# ENGINE OUTPUT REGISTERS
# The spine registers that capture an engine's sector outputs go beside their pins, as the plan
# places every engine port's spine register. Left to the placer, the west engines' stood in the
# east of the band beside the egress logic, and in the clean run of 9de5175 (t18r) engine 0's and
# engine 2's sector outputs used up to 264.6 and 257.3 ps of their 220 ps. A gate between a pin
# and its register goes along, and so does every other register under the same clock gate, with
# the clock gate itself at their centre, so that scan_en and the gate's enable are buffered for
# the gate's final place (run t19 moved the gates at the tree stage, after that buffering, and
# three SE pins saw 0.354 ns of slew at SS).
proc engine_output_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 4 && [regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[engine_output_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend sinks [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

set dbu [$block getDbUnitsPerMicron]
set moved_gates {}
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock]} continue
  set north [expr {[[$engine getBBox] yMin] > 0}]
  set registers [dict create]
  set gates 0
  foreach iterm [$engine getITerms] {
    if {![string match sector_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {$north ? $pin_y - 3 * $dbu : $pin_y + 2 * $dbu}]
    foreach sink [engine_output_sinks [$iterm getNet] 0] {
      lassign $sink inst pin
      $inst setLocation $pin_x $y
      $inst setPlacementStatus PLACED
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
        dict lappend registers [[$inst findITerm CLK] getNet] $inst
      } else {
        lappend moved_gates $inst
        incr gates
      }
    }
  }

  set moved 0
  set followers 0
  dict for {net group} $registers {
    set x 0
    set y 0
    foreach register $group {
      lassign [$register getLocation] left bottom
      incr x $left
      incr y $bottom
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match SDFH* [[$inst getMaster] getName]] || $inst in $group} continue
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      incr followers
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setLocation {*}$centre
      [$driver getInst] setPlacementStatus PLACED
    }
    incr moved [llength $group]
  }
  puts "[$engine getName]: $moved output registers and $gates gates beside their pins, $followers registers and their clock gate moved with them"
}

# SECTOR VALID RESET
# The gates moved with spine_valid also take spine_reset, whose net then reached all four engines'
# pin rows, and setup from the reset pipe into stream 0's ingress control flops read -48.2 ps at
# t19's global route. Those gates get a branch of their own, from a buffer beside the net's driver.
set branch_loads [dict create]
foreach gate $moved_gates {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 32} {
      dict lappend branch_loads $net $iterm
    }
  }
}
set branches 0
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
dict for {net loads} $branch_loads {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [odb::dbInst_create $block $branch_master sector_reset_branch_$branches]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sector_reset_branch_net_$branches]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  puts "[$net getName]: a branch of its own for [llength $loads] moved gate pins"
  incr branches
}
# The new nets need parasitics before any repair command, which otherwise stops on EST-0104.
estimate_parasitics -placement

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
