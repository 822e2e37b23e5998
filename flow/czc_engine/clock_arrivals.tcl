# CLOCK ARRIVALS
# Register arrivals are the late ones at SS and the early ones at FF, set against each SRAM's.
set summary [open $clock_report w]
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  set arrivals {}
  foreach pin $register_clocks {
    lappend arrivals [get_property $pin $property]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts $summary [format "%s registers: mean %.1f min %.1f max %.1f spread %.1f ps" $corner $mean $low $high [expr {$high - $low}]]
  foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
    set arrival [get_property [get_pins [get_full_name $sram]/clk] $property]
    puts $summary [format "%s %s: %.1f ps, lead %.1f ps" $corner [get_full_name $sram] $arrival [expr {$mean - $arrival}]]
  }
}
puts $summary "hold buffers: [llength [get_cells -quiet hold*]]"
close $summary
puts [exec cat $clock_report]
