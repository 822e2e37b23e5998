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
# The spine's tap is the input of its tree's first buffer, on the bar like the engine pins.
lappend taps spine [get_pins htree_spine_tap/A]
set spine_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set summary [open $tap_report w]
puts $summary [format "%-10s %8s %8s" tap "SS (ps)" "FF (ps)"]
foreach {name pin} $taps {
  set arrival(ss,$name) [get_property $pin arrival_max_rise]
  set arrival(ff,$name) [get_property $pin arrival_min_rise]
  puts $summary [format "%-10s %8.1f %8.1f" $name $arrival(ss,$name) $arrival(ff,$name)]
}
puts $summary ""
foreach {corner property insertion} [list ss arrival_max_rise $::env(TOP_ENGINE_INSERTION_SS) ff arrival_min_rise $::env(TOP_ENGINE_INSERTION_FF)] {
  set values {}
  foreach {name pin} $taps {
    lappend values $arrival($corner,$name)
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set engine_taps [lrange $values 0 end-1]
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
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $summary
puts [exec cat $tap_report]
