source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUFFER)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# CLOCK PINS OFF THE ROOT
# The tree builder puts SRAMs and clock gates on a macro tree of their own and then delays the
# register tree to match it, which cost e3 about 110 ps of insertion. Both are taken off the clock
# here. The gates hang on a short trunk of their own, and the SRAMs on the register tree after CTS.
set root_net [[$block findBTerm clk] getNet]
set srams {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
    [$inst findITerm CLK] disconnect
  }
}

# ROOT BUFFER
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [add_buffer clk_root $clock_buffer $pin_x [expr {[$pin_box yMax] + 3 * $dbu}] $root_net]
set trunk [[$root findITerm Y] getNet]

# FREE REGISTERS
# Flops on the root net move behind a buffer at their centroid, from which CTS builds their tree.
set free [lsearch -all -inline -not -exact [$root_net getITerms] [$root findITerm A]]
set sum_x 0
set sum_y 0
foreach iterm $free {
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $free]
set free_root [add_buffer clk_free $clock_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk]
set free_net [[$free_root findITerm Y] getNet]
foreach iterm $free {
  $iterm disconnect
  $iterm connect $free_net
}
puts "clock: $count free registers, [llength $gates] clock gates, [llength $srams] SRAMs"

# GATE TRUNK
# Clock gates are grouped by the sixth of the core they stand in, each group behind a buffer at
# its centroid.
set core [$block getCoreArea]
set groups [dict create]
foreach gate $gates {
  lassign [centre $gate] x y
  set column [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}]
  set row [expr {min(1, 2 * ($y - [$core yMin]) / [$core dy])}]
  dict lappend groups "$column$row" $gate
}
set gate_nets {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach gate $members {
    lassign [centre $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set group_buffer [add_buffer clk_gates_$key $clock_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk]
  foreach gate $members {
    [$gate findITerm CLK] connect [[$group_buffer findITerm Y] getNet]
    lappend gate_nets [[$gate findITerm GCLK] getNet]
  }
}

# Gated nets are renamed after their gate, so that -clk_nets gets plain names.
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  $net rename "[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_gclk"
}

# CLOCK TREE
# Each listed net gets a tree of its own, the gated ones included, and none is balanced against
# another. That is done below.
set tree_nets [list [$free_net getName]]
foreach net $gate_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# Gated branches mostly arrive later than the free tree, whose registers sit on a deeper but
# shorter tree. Every branch, the free tree included, is brought up to the latest branch's mean
# arrival at SS by delay buffers in front of its root, never more than its shortfall over the
# gain that its last buffers gave. Branches that end within the tolerance are left.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    }
  }
  return $found
}

proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found $inst {*}[buffers_below $output]
    }
  }
  return $found
}

proc arrivals {registers} {
  set values {}
  foreach inst $registers {
    lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return $values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set free_registers [registers_below $free_net]
set branches [list [list $free_root A $free_registers]]
foreach gate $gates {
  lappend branches [list $gate CLK [registers_below [[$gate findITerm GCLK] getNet]]]
}
set tolerance $::env(SKEW_TOLERANCE)
set target 0
foreach branch $branches {
  set target [expr {max($target, [mean [arrivals [lindex $branch 2]]])}]
}

set delay_buffer [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set delays 0
set gain [dict create]
set added_before [dict create]
set short_before [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set added 0
  foreach branch $branches {
    lassign $branch branch_root pin registers
    set name [$branch_root getName]
    set short [expr {$target - [mean [arrivals $registers]]}]
    if {[dict exists $added_before $name] && [dict get $added_before $name] > 0} {
      set measured [expr {([dict get $short_before $name] - $short) / [dict get $added_before $name]}]
      dict set gain $name [expr {min(45.0, max(10.0, $measured))}]
    } elseif {![dict exists $gain $name]} {
      dict set gain $name 35.0
    }
    dict set short_before $name $short
    set step [dict get $gain $name]
    set count [expr {int(floor($short / $step))}]
    if {$count == 0 && $short > max($tolerance, $step / 2)} {
      set count 1
    }
    dict set added_before $name $count
    puts [format "balance pass %d: %-48s short %6.1f gain %5.1f adds %d" $pass $name $short $step $count]
    lassign [centre $branch_root] x y
    set input [$branch_root findITerm $pin]
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      $input disconnect
      set buffer [add_buffer clk_delay_$delays $delay_buffer $x $y $net]
      $input connect [[$buffer findITerm Y] getNet]
      incr delays
      incr added
    }
  }
  puts "balance pass $pass: $added delay buffers"
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

set summary [open $reports/5_1_tree_branches.rpt w]
puts $summary [format "%-56s %6s %7s %7s %7s" branch flops mean min max]
foreach branch $branches {
  lassign $branch branch_root pin registers
  set values [arrivals $registers]
  puts $summary [format "%-56s %6d %7.1f %7.1f %7.1f" [$branch_root getName] [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $summary "delay buffers: $delays, target [format %.1f $target] ps"
close $summary

# SRAM BRANCH
# Each SRAM gets a tree buffer of its own beside its clock pin. Its input joins the free tree net,
# within reach, that brings the SRAM pin closest to the registers' mean arrival at SS less the
# lead. The few nets whose driver arrives nearest that target are tried in turn, with the wire to
# the new buffer estimated each time.
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set arrivals {}
foreach pin $register_clocks {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SRAM_CLOCK_LEAD)}]
set reach $::env(SRAM_CLOCK_REACH)
set index 0
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set outward [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 2 : -2 - [$clock_buffer getWidth] / double($dbu)}]
  set buffer [odb::dbInst_create $block $clock_buffer sram_clkbuf_$index]
  $buffer setLocation [expr {$pin_x + int($outward * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clk_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  [$sram findITerm clk] connect $branch
  incr index

  set candidates {}
  foreach tree_buffer [concat [list $root $free_root] [buffers_below $free_net]] {
    if {[string match clk_delay_* [$tree_buffer getName]]} continue
    lassign [centre $tree_buffer] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} continue
    set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
    lappend candidates [list [expr {abs($arrival + $::env(SRAM_BUFFER_DELAY) - $target)}] [[$tree_buffer findITerm Y] getNet]]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins [$sram getName]/clk] arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    utl::error FLW 10 "no tree buffer within $reach um of [$sram getName]"
  }
  [$buffer findITerm A] connect $best
  puts "sram clock: [$sram getName] from [$best getName], [format %.1f $best_error] ps from the target"
}
detailed_placement
estimate_parasitics -placement

# REPORTS
report_clock_skew -digits 1 > $reports/5_1_tree_skew.rpt
set clock_report $reports/5_1_tree_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

write_db $::env(OUT_DIR)/5_1_tree.odb
