# HOLD REPAIR
# Setup at SS and hold at both corners in one session. Shift paths join the hold repair with scan_en
# free, and the scan inputs keep the functional minimum of 0.
#
# Paths across the engine edge are timed from the engine's view on one side, so they alone take the
# hold margin. It goes on as clock uncertainty at the engines' clk pins and at the spine registers
# that the engines feed, which replaces the clock's own 8 ps there. The other registers are
# repaired to the plain uncertainty, and then every functional data pin to the inner margin with
# a delay cell at the pin. Routing took up to 7 ps of hold from spine paths that the global route
# repair had left at 0 (the ingress west_data into skid_tail, run t15). The inner margin leaves
# out paths from input ports: applied by repair_timing to every path, it put hold cells on
# out_ready, which all east slot valid bits share, and took their setup from -71 to -155 ps
# (trial t16).
proc repair_inner_hold {margin} {
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  # The endpoints are read off every path first, since a setup slack query frees the hold paths.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
    if {[[get_property $path startpoint] is_top_level_port]} continue
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set pins {}
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin lib_pin_name] eq "D" && [get_property $pin slack_max] >= 60} {
      lappend pins $pin
    }
  }
  set inserted 0
  foreach pin $pins {
    insert_buffer -buffer_cell [get_name $cell] -load_pins $pin -buffer_name hold_inner_$inserted \
      -net_name hold_inner_net_$inserted
    incr inserted
  }
  puts "inner hold margin: $inserted delay cells"
}

proc repair_boundary_hold {margin inner_margin {port_registers 0}} {
  set hold_uncertainty 8
  unset_case_analysis [get_ports scan_en]
  set engines [get_cells -filter "ref_name == czc_engine" *]
  set boundary_clocks [get_pins -of_objects $engines -filter "name == clk"]
  set pending [get_pins -of_objects $engines -filter "direction == output"]
  set seen [dict create]

  # The first flop of each spine chain takes the margin as well. With none, scan_in[34] into its
  # chain's first SI pin missed hold by 3.9 ps at SS after routing (run t18).
  foreach port [get_ports scan_in*] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match SDFH* [get_property $cell ref_name]]} {
          lappend boundary_clocks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } elseif {[get_property $cell ref_name] ne "czc_engine"} {
          lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
  }
  # Sign-off picks its port reference register for each corner, the flow one for both. Trial t22
  # signed off with out_ready into read_slot 0.5 ps short of hold at FF, where sign-off's FF
  # reference arrives 73 ps before read_slot. At global route, a register that an input port
  # reaches takes the margin as well where its D pin has 60 ps of setup slack. The in_data registers
  # have about 1 ps there and are left out (t23 gave them delay cells at the tree stage, and one
  # of them read -12.0 ps of hold at global route).
  if {$port_registers} {
    set ports {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name ni {clk scan_en} && ![string match scan_in* $name]} {
        lappend ports $port
      }
    }
    set port_clocks 0
    foreach endpoint [get_fanout -from $ports -endpoints_only -flat -trace_arcs timing] {
      if {[get_property $endpoint is_port] || [get_property $endpoint lib_pin_name] ne "D"} continue
      set cell [get_cells -of_objects $endpoint]
      if {![string match SDFH* [get_property $cell ref_name]] || [get_property $endpoint slack_max] < 60} continue
      lappend boundary_clocks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      incr port_clocks
    }
    puts "input port registers with the boundary hold margin: $port_clocks"
  }

  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      set reference [get_property $cell ref_name]
      if {[dict exists $seen $name] || $reference eq "czc_engine"} continue
      dict set seen $name 1
      if {[string match SDFH* $reference]} {
        lappend boundary_clocks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      } else {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] $boundary_clocks
  puts "boundary hold margin on [llength $boundary_clocks] clock pins"

  # The platform bars every *xp* cell, the HB delay cells among them. Hold repair takes them back,
  # since one holds as long as several BUFx2.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 0
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set_clock_uncertainty -hold $hold_uncertainty $boundary_clocks
  if {$inner_margin > 0} {
    repair_inner_hold $inner_margin
  }
  set_case_analysis 0 [get_ports scan_en]
}
