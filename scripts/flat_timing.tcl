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
suppress_msg 1212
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
# The top's SPEF goes first. Each engine's SPEF, read after it under the engine's path, then joins
# its part of every net that crosses the engine's edge at the engine's pin. Read the other way
# round, the top's nets replace the engines' parts, and the engine loads on them (the engines'
# clock roots among them) see no wire at all.
set reads [list [list $top_spef chalet_zc]]
foreach engine $engines {
  lappend reads [list $engine_spef czc_engine -path $engine]
}
set unread {}
foreach read $reads {
  set options [lassign $read file design]
  set label [expr {$options eq "" ? $file : "$file under [lindex $options end]"}]
  if {![file readable $file]} {
    lappend unread "$label (missing)"
    continue
  }
  set handle [open $file]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line "^\\*DESIGN \"$design\"" $header]} {
    lappend unread "$label (not a SPEF of $design)"
    continue
  }
  if {[catch {read_spef {*}$options $file} result] || $result ne "1"} {
    lappend unread "$label ([lindex [split $result "\n"] 0])"
  }
}
if {$unread eq ""} {
  item 1 "parasitics: $top_spef, then $engine_spef under each engine"
} else {
  item 0 "parasitics not read: [join $unread {, }]"
}

# A driver with no load (the tree's dummy loads, unused SRAM outputs, dangling gates) has no net in
# either SPEF and is only counted. Every other driver must be annotated to each of its loads.
set listing $work/${tag}_unannotated.rpt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set section ""
set found {}
set unannotated {}
set partial {}
set unparsed {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    lappend unannotated $name
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partially unannotated"} {
    lappend partial $name
  } elseif {![regexp {^  \S+$} $line] || $section ne "partially unannotated"} {
    lappend unparsed $line
  }
}
if {![dict exists $found unannotated] || ![dict exists $found "partially unannotated"] ||
    [dict get $found unannotated] != [llength $unannotated] ||
    [dict get $found "partially unannotated"] != [llength $partial]} {
  lappend unparsed "counts [list $found] against [llength $unannotated] and [llength $partial] names"
}
set loaded {}
set unloaded 0
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} {
    lappend unparsed $name
    continue
  }
  if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {$unparsed ne ""} {
  item 0 "parasitic annotation: [llength $unparsed] lines of $listing not understood, first: [lindex $unparsed 0]"
} else {
  set missing [concat $loaded $partial]
  item [expr {$missing eq ""}] [format "parasitic annotation: %d drivers with a load unannotated, %d partly annotated%s (%d drivers without a load)" \
    [llength $loaded] [llength $partial] [expr {$missing eq "" ? "" : ", first [lindex $missing 0]"}] $unloaded]
}

# CONSTRAINTS
set ::clock_tree_built 1

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every gated
# register of mode shift unclocked. Their SE pins are held at 0 instead, and the warning that this
# differs from scan_en is silenced. The gate's CLK to GCLK rise arc has no condition, so the edge
# that is timed stays the same.
if {$mode eq "shift"} {
  set gate_tests [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  if {$gate_tests ne ""} {
    suppress_msg 1521
    set_case_analysis 0 $gate_tests
  }
}

# An engine's clock enters at the leaf pins that its clk pin reaches first inside the engine.
set entries {}
foreach engine $engines {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/clk]] {
    if {[get_full_name $pin] ne "$engine/clk" && [get_property $pin direction] eq "input"} {
      dict lappend entries $engine $pin
    }
  }
}
if {[lsort [dict keys $entries]] ne $engines} {
  item 0 "engine clock entries found for [join [dict keys $entries] {, }] only"
  finish
}

# The SDC counts the port delays from the register nearest the mean clock arrival of the registers
# that it sees. The top's sign-off sees only the spine's, the engines being views. The engines'
# clock roots are cut while the SDC is read, so that its reference is taken from the same registers.
set entry_pins [concat {*}[dict values $entries]]
set_case_analysis 0 $entry_pins
read_sdc $sdc
unset_case_analysis $entry_pins

# The top's SDC times the engines by their views, which carry the SRAMs' derate. Flat, the engine's
# own derate lines for the SRAM cells are applied here instead.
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
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    item 0 "$check WNS: unreadable ($worst, $total)"
    continue
  }
  # With no constrained path OpenSTA reports a slack of about 1e42 ps.
  if {abs($worst) >= 1e20} {
    item 0 "$check WNS: no constrained path"
    continue
  }
  item [expr {$worst >= 0}] [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
  report_checks -path_delay $sense -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $work/${tag}_${check}.rpt
}

# PORT REFERENCE
# The launch clock of an input port's path runs to the SDC's reference register.
report_checks -path_delay min -from [all_inputs -no_clocks] -format full_clock_expanded -digits 1 > $work/${tag}_port_reference.rpt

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
  if {![string is double -strict $arrival] || abs($arrival) >= 1e20} {
    item 0 "clock arrival at [get_full_name $pin]: none"
    finish
  }
  set level [expr {[string match u_engine* [get_full_name $pin]] ? "engines" : "spine"}]
  dict lappend arrivals $level $arrival
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}
set in_engines [expr {[dict exists $arrivals engines] ? [llength [dict get $arrivals engines]] : 0}]
item [expr {$in_engines > 0 && $in_engines < [llength $flop_clocks]}] \
  "flops: [llength $flop_clocks] clock pins, $in_engines of them in the engines"
dict for {level values} $arrivals {
  puts [format "NOTE $tag %s flops: mean %.1f ps, %.1f to %.1f ps" $level \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set insertion_limit [setting FLAT_INSERTION_LIMIT 590]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set tap_limit [setting FLAT_TAP_LIMIT 15]
item [expr {[lindex $latest 0] <= $insertion_limit}] \
  [format "clock insertion %.1f ps at %s (limit %s)" {*}$latest $insertion_limit]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
item [expr {$skew <= $skew_limit}] \
  [format "clock skew %.1f ps, earliest %.1f ps at %s (limit %s)" $skew {*}$earliest $skew_limit]

# H-TREE TAPS
# As in the top's tap report, an engine's tap is its clk pin, read at the pins that it drives
# inside the engine. The engine's tap net is the first net above its clk pin with more than one
# load, the column net, found within eight buffers. A spine tap is any other load on a tap net,
# read at the buffer's output when the load is a buffer, since the engine pins hang one buffer
# below that net.
proc load_count {net} {
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
set taps {}
set tap_nets {}
set leaf_cells {}
foreach engine $engines {
  dict set taps $engine [dict get $entries $engine]
  set net [get_nets -of_objects [get_pins $engine/clk]]
  set steps 0
  while {[load_count $net] == 1 && $steps <= 8} {
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $source] != 1} break
    set cell [get_cells -of_objects $source]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} break
    lappend leaf_cells [get_full_name $cell]
    set net [get_nets -of_objects $input]
    incr steps
  }
  if {$steps > 8} {
    item 0 "tap net of $engine: every net within 8 buffers of its clk pin has a single load"
  }
  if {[get_full_name $net] ni $tap_nets} {
    lappend tap_nets [get_full_name $net]
  }
}
set spine_taps 0
foreach net $tap_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_engine* [get_full_name $pin]] || [get_full_name $cell] in $leaf_cells} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 1 && [string match BUF* [get_property $cell ref_name]]} {
      dict set taps [get_full_name $cell] [list $outputs]
    } else {
      dict set taps [get_full_name $cell] [list $pin]
    }
    incr spine_taps
  }
}
set tap_names [lsort [dict keys $taps]]
set expected_nets [setting FLAT_TAP_NETS 2]
set expected_spine [setting FLAT_SPINE_TAPS 4]
item [expr {[llength $tap_nets] == $expected_nets && $spine_taps == $expected_spine}] \
  "H-tree taps: $spine_taps spine taps on [llength $tap_nets] tap nets (expected $expected_spine on $expected_nets), [join $tap_nets {, }]: [join $tap_names {, }]"
set tap_arrivals {}
foreach name $tap_names {
  set pins [dict get $taps $name]
  set values [lmap pin $pins {get_property $pin $arrival_property}]
  if {[lsearch -not -regexp $values {^-?[0-9.eE+-]+$}] >= 0} {
    item 0 "tap $name: no arrival"
    continue
  }
  set arrival [tcl::mathfunc::min {*}$values]
  lappend tap_arrivals $arrival
  set where [join [lmap pin $pins {get_full_name $pin}] {, }]
  if {$name in $engines} { set where "$name/clk (read at $where)" }
  puts [format "NOTE $tag tap %s %.1f ps at %s" $name $arrival $where]
}
if {[llength $tap_arrivals] < 2} {
  item 0 "tap arrival spread: [llength $tap_arrivals] taps found"
  finish
}
set spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
item [expr {$spread <= $tap_limit}] [format "tap arrival spread %.1f ps over %d taps (limit %s)" $spread [llength $tap_arrivals] $tap_limit]

finish
