proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE func]
set corner [setting CORNER ss]
set engine_netlist [setting FLAT_ENGINE_NETLIST build/czc_engine/6_final.v]
set engine_spef [setting FLAT_ENGINE_SPEF build/czc_engine/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/chalet_zc/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/chalet_zc/6_final.spef]
set sdc [setting FLAT_SDC constraints/chalet_zc_$mode.sdc]
set engine_sdc [setting FLAT_ENGINE_SDC constraints/czc_engine_$mode.sdc]
set work [setting FLAT_WORK build/checks/flat_timing]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
file mkdir $work
set tag ${mode}_$corner

set passed 0
set failed 0
proc item {ok text} {
  if {$ok} {
    puts "PASS $::tag $text"
    incr ::passed
  } else {
    puts "FAIL $::tag $text"
    incr ::failed
  }
}
proc finish {} {
  puts "flat_timing: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# INPUTS
foreach path [list $engine_netlist $top_netlist $sdc $engine_sdc] {
  if {![file exists $path]} {
    item 0 "input $path missing"
    finish
  }
}

# LIBRARIES
# Every flavour of the corner is read, so a cell that a repair swapped in always links. The
# releases are those that the flow reads, because the kit also ships a later SIMPLE FF file.
set corner_name [dict get {ss SS ff FF} $corner]
set lib_dir [setting FLAT_LIB_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]]
set libraries {}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_name}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib
catch {suppress_message STA 1212}
set absent [lmap library $libraries {expr {[file exists $library] ? [continue] : [file tail $library]}}]
if {$absent ne ""} {
  item 0 "liberty: missing $absent"
  finish
}
foreach library $libraries {
  read_liberty $library
}
item 1 "liberty: [llength $libraries] files at $corner_name"

# NETLISTS
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {link_design chalet_zc} message]} {
  item 0 "link chalet_zc: $message"
  finish
}
item [expr {[llength [get_cells -quiet $engines]] == 4}] "linked $top_netlist with $engine_netlist under [join $engines {, }]"

# PARASITICS
# The engine's SPEF names its nets from the engine top, so each copy reads it under its own path.
set annotated 1
foreach engine $engines {
  if {[file exists $engine_spef]} {
    read_spef -path $engine $engine_spef
  } else {
    set annotated 0
  }
}
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  set annotated 0
}
item $annotated "parasitics: $engine_spef under each engine and $top_spef"

# CONSTRAINTS
# The top's SDC times the engines by their views, which carry the SRAMs' derate. Flat, the engine's
# own derate lines for the SRAM cells are applied here instead.
set ::clock_tree_built 1
read_sdc $sdc
set sram_derates 0
set handle [open $engine_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*fakeram} $line]} {
    eval $line
    incr sram_derates
  }
}
close $handle
item [expr {$sram_derates > 0}] "SRAM derates: $sram_derates lines from $engine_sdc"
set_propagated_clock [all_clocks]

# SLACK
# Setup is judged at SS, hold at SS and FF. Setup at FF is printed as a note.
set judged [dict get {ss {max setup min hold} ff {min hold}} $corner]
if {$corner eq "ff"} {
  puts [format "NOTE $tag setup WNS %.1f ps TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
}
foreach {sense check} $judged {
  set worst [worst_slack -$sense]
  set total [total_negative_slack -$sense]
  # With no constrained path OpenSTA reports a slack of about 1e42 ps.
  if {abs($worst) >= 1e20} {
    item 0 "$check WNS: no constrained path"
    continue
  }
  item [expr {$worst >= 0}] [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  report_checks -path_delay $sense -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $work/${tag}_${check}.rpt
}

# ENGINE BOUNDARY
set engine_inputs {}
set engine_outputs {}
foreach pin [get_pins [lmap engine $engines {string cat $engine /*}]] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} continue
  if {[get_property $pin direction] eq "input"} {
    lappend engine_inputs $name
  } else {
    lappend engine_outputs $name
  }
}
foreach {sense check} $judged {
  foreach {direction pins} [list into $engine_inputs out_of $engine_outputs] {
    set paths [find_timing_paths -path_delay $sense -through [get_pins $pins] -group_path_count 1]
    if {[llength $paths] == 0} {
      item 0 "$check $direction the engines: no path found"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    item [expr {$slack >= 0}] [format "%s %s the engines: %.1f ps from %s to %s" $check $direction $slack $start $end]
    report_checks -path_delay $sense -through [get_pins $pins] -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $work/${tag}_${check}_${direction}_engines.rpt
  }
}

# CLOCK ARRIVALS
# The tree is the same in both modes. In mode shift the clock gates' SE is held at 1, and OpenSTA
# then passes no edge through them, so the tree is judged in mode func only.
if {$mode ne "func"} {
  puts "NOTE $tag clock insertion, skew and taps are judged in mode func"
  finish
}
# Late arrivals at SS and early ones at FF, at every flop of both levels. SRAM clock pins are left
# out because the engine leads them on purpose.
set arrival_property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
set flop_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend flop_clocks $pin
}
if {[llength $flop_clocks] == 0} {
  item 0 "clock arrivals: no flop clock pins"
  finish
}
# An unclocked pin reads an arrival of 0, which would pass every clock target.
set unclocked 0
foreach pin $flop_clocks {
  if {[llength [get_property $pin clocks]] == 0} { incr unclocked }
}
if {$unclocked > 0} {
  item 0 "clock arrivals: $unclocked of [llength $flop_clocks] flop clock pins reach no clock"
  finish
}
set arrivals {}
set latest ""
set earliest ""
foreach pin $flop_clocks {
  set arrival [get_property $pin $arrival_property]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    item 0 "clock arrival at [get_full_name $pin]: none"
    finish
  }
  lappend arrivals $arrival
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}
set in_engines 0
foreach pin $flop_clocks {
  if {[string match u_engine* [get_full_name $pin]]} { incr in_engines }
}
item [expr {$in_engines > 0 && $in_engines < [llength $flop_clocks]}] \
  "flops: [llength $flop_clocks] clock pins, $in_engines of them in the engines"
set insertion_limit [setting FLAT_INSERTION_LIMIT 590]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set tap_limit [setting FLAT_TAP_LIMIT 15]
item [expr {[lindex $latest 0] <= $insertion_limit}] \
  [format "clock insertion %.1f ps at %s (limit %s)" {*}$latest $insertion_limit]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
item [expr {$skew <= $skew_limit}] \
  [format "clock skew %.1f ps, earliest %.1f ps at %s (limit %s)" $skew {*}$earliest $skew_limit]

# H-TREE TAPS
# An engine's tap is its clk pin. Its arrival is read at the leaf pins that the pin's net reaches
# first inside the engine. The spine tap is whatever else the same top net drives.
set tap_net [get_nets -of_objects [get_pins u_engine0/clk]]
set taps {}
foreach pin [get_pins -of_objects $tap_net] {
  set name [get_full_name $pin]
  if {[regexp {^u_engine\d/clk$} $name]} continue
  if {[get_property $pin direction] eq "input"} {
    dict lappend taps spine [get_property $pin $arrival_property]
  }
}
foreach engine $engines {
  if {[get_full_name [get_nets -of_objects [get_pins $engine/clk]]] ne [get_full_name $tap_net]} {
    item 0 "H-tree: $engine/clk is not on net [get_full_name $tap_net]"
    continue
  }
  foreach pin [get_pins -of_objects [get_nets $engine/clk]] {
    if {[get_full_name $pin] eq "$engine/clk" || [get_property $pin direction] ne "input"} continue
    dict lappend taps $engine [get_property $pin $arrival_property]
  }
}
set tap_names [lsort [dict keys $taps]]
item [expr {$tap_names eq [list spine {*}$engines]}] "H-tree taps on net [get_full_name $tap_net]: [join $tap_names {, }]"
set tap_arrivals {}
foreach name $tap_names {
  set values [dict get $taps $name]
  set arrival [tcl::mathfunc::min {*}$values]
  lappend tap_arrivals $arrival
  puts [format "NOTE $tag tap %s %.1f ps (%d pins)" $name $arrival [llength $values]]
}
if {[llength $tap_arrivals] < 2} {
  item 0 "tap arrival spread: [llength $tap_arrivals] taps found"
  finish
}
set spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
item [expr {$spread <= $tap_limit}] [format "tap arrival spread %.1f ps over %d taps (limit %s)" $spread [llength $tap_arrivals] $tap_limit]

finish
