source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/5_1_scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# SCAN NETS
# The functional SDC holds scan_en at 0, which would leave its 9,500 loads and the shift paths
# unrepaired. Repair sees it free, and scan_in at the shift mode's minimum of 0.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own. They are taken off the clock
# for CTS and hung afterwards on a branch that arrives ahead of the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
set clock_buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# Each SRAM gets a tree buffer of its own beside its clock pin. Its input joins the net, ahead of
# every clock gate and within reach, that brings the SRAM pin closest to the registers' mean
# arrival at SS less the lead. The few nets whose driver arrives nearest that target are tried
# in turn, with the wire to the new buffer estimated each time.
proc ungated {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    if {[$net getBTerms] ne ""} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
  }
}

set lead $::env(SRAM_CLOCK_LEAD)
set reach $::env(SRAM_CLOCK_REACH)
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set arrivals {}
foreach pin $register_clocks {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set outward [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 2 : -2 - [$master getWidth] / double($dbu)}]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  $buffer setLocation [expr {$pin_x + int($outward * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clk_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  [$sram findITerm clk] connect $branch
  incr index

  set candidates {}
  foreach tree_buffer [$block getInsts] {
    if {![string match clkbuf_* [$tree_buffer getName]]} continue
    set box [$tree_buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
    if {$distance > $reach || ![ungated $tree_buffer]} continue
    set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
    lappend candidates [list [expr {abs($arrival + $::env(SRAM_BUFFER_DELAY) - $target)}] $tree_buffer]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [[[lindex $candidate 1] findITerm Y] getNet]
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
estimate_parasitics -placement

write_db $::env(OUT_DIR)/5_2_tree.odb
