# CLOCK TAPS
# Tap arrivals are the late ones at SS and the early ones at FF. An engine's registers are reached
# through its own tree, whose least, mean and most insertion come from its clock report.
foreach corner {SS FF} {
  if {[llength $::env(TOP_ENGINE_INSERTION_$corner)] != 3} {
    utl::error FLW 21 "no engine insertion at $corner: is the engine clock report missing?"
  }
}
set taps {}
foreach inst [get_cells -filter "ref_name == czc_engine" *] {
  lappend taps [get_full_name $inst] [get_pins [get_full_name $inst]/clk]
}
# A spine tap is the output of a buffer on a column net, like the engines' leaf buffers: the tap
# buffer of each side and the root of that side's gate branch. Before the tree stage places the
# gate branch, the tap buffer still drives every spine register, so the taps are read at its input.
set engine_count [expr {[llength $taps] / 2}]
foreach side {west east} {
  set gate_root_pin [get_pins -quiet htree_spine_${side}_gates_root/Y]
  if {$gate_root_pin eq ""} {
    lappend taps spine_$side [get_pins htree_spine_$side/A]
  } else {
    lappend taps spine_$side [get_pins htree_spine_$side/Y] spine_${side}_gates $gate_root_pin
  }
}
set spine_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]

# WIRE ALONG THE TREE
# From the clk pin through every buffer up to the tap, taken between pin centres.
proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc tree_wire {iterm} {
  set block [ord::get_db_block]
  set wire 0
  if {[$iterm isOutputSignal]} {
    set iterm [[$iterm getInst] findITerm A]
  }
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set wire [expr {$wire + [manhattan [pin_centre $driver] [pin_centre $iterm]]}]
    set iterm [[$driver getInst] findITerm A]
  }
  return [expr {$wire + [manhattan [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] [pin_centre $iterm]]}]
}

set summary [open $tap_report w]
puts $summary [format "%-12s %9s %9s %9s %8s %8s %10s" tap "x (um)" "y (um)" "wire (um)" "SS (ps)" "FF (ps)" "slew SS"]
foreach {name pin} $taps {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_centre $iterm] x y
  set wire [tree_wire $iterm]
  set arrival(ss,$name) [get_property $pin arrival_max_rise]
  set arrival(ff,$name) [get_property $pin arrival_min_rise]
  puts $summary [format "%-12s %9.3f %9.3f %9.1f %8.1f %8.1f %10.1f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $wire] $arrival(ss,$name) $arrival(ff,$name) [get_property $pin slew_max]]
}
puts $summary ""
foreach {corner property insertion} [list ss arrival_max_rise $::env(TOP_ENGINE_INSERTION_SS) ff arrival_min_rise $::env(TOP_ENGINE_INSERTION_FF)] {
  set values {}
  foreach {name pin} $taps {
    lappend values $arrival($corner,$name)
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set engine_taps [lrange $values 0 [expr {$engine_count - 1}]]
  set engine_tap [expr {[tcl::mathop::+ {*}$engine_taps] / [llength $engine_taps]}]
  lassign $insertion least mean most
  set engine_low [expr {[tcl::mathfunc::min {*}$engine_taps] + $least}]
  set engine_mean [expr {$engine_tap + $mean}]
  set engine_high [expr {[tcl::mathfunc::max {*}$engine_taps] + $most}]
  set arrivals {}
  foreach pin $spine_clocks {
    lappend arrivals [get_property $pin $property]
  }
  set spine_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spine_low [tcl::mathfunc::min {*}$arrivals]
  set spine_high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {max($spine_high, $engine_high) - min($spine_low, $engine_low)}]
  puts $summary [format "%s tap spread %.1f ps" $corner $tap_spread]
  puts $summary [format "%s spine registers: mean %.1f min %.1f max %.1f" $corner $spine_mean $spine_low $spine_high]
  puts $summary [format "%s engine registers: mean %.1f min %.1f max %.1f" $corner $engine_mean $engine_low $engine_high]
  puts $summary [format "%s spine mean less engine mean %.1f ps, skew over both levels %.1f ps, largest insertion %.1f ps" \
    $corner [expr {$spine_mean - $engine_mean}] $skew [expr {max($spine_high, $engine_high)}]]
}

# CLOCK PIN SLEW
# Pin slews are read per corner. Only pins above 40 ps at the slowest corner are read, since no
# corner is slower.
set clock_pins [concat $spine_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"] \
  [get_pins -of_objects [get_cells -filter "ref_name == czc_engine" *] -filter "name == clk"]]
set slow_pins [lsearch -all -inline -not [lmap pin $clock_pins {expr {[get_property $pin slew_max] >= 40 ? $pin : ""}}] {}]
foreach scene [sta::scenes] {
  set largest 0.0
  set largest_pin ""
  foreach pin $slow_pins {
    sta::redirect_string_begin
    report_slews -scenes $scene $pin
    set slews [sta::redirect_string_end]
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $slews] {
      if {[string is double $value] && $value > $largest} {
        set largest $value
        set largest_pin [get_full_name $pin]
      }
    }
  }
  puts $summary [format "%s largest clock pin slew %.1f ps at %s (%d of %d pins at 40 ps or more at the slowest corner)" \
    $scene $largest $largest_pin [llength $slow_pins] [llength $clock_pins]]
}

# HOLD BUFFERS
# Their share is of the spine's cells, with taps, fill and decaps left out.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match port_budget_* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $summary
puts [exec cat $tap_report]
