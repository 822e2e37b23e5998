# SHIFT AND PORT HOLD
# A shift path runs from a flop's output straight to the next flop's SI, and that output often
# feeds logic as well. Hold repair puts its buffer at the output, ahead of every load, which cost
# a functional path 147 ps in one run. Each SI that misses hold first gets delay cells of its own.
# So does a register fed straight from an input port, where hold repair stops with RSZ-3009 when
# it tries to buffer the port itself.
#
# At global route an SI takes the larger scan margin. Run e10 lost up to 13.4 ps of hold on SI
# pins between that repair and sign-off (-3.4 ps at FF on five of them). The tree stage keeps the
# plain margin: with 25 ps there, 9,084 SI pins took 10,130 delay cells and setup after global
# route fell from -9.7 to -16.5 ps.
proc repair_scan_hold {prefix margin scan_margin parasitics} {
  set cell [lindex [get_lib_cells */$::env(SCAN_HOLD_CELL)] 0]
  set inserted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set pins {}
    set limit [expr {max($margin, $scan_margin)}]
    foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $limit] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {([get_property $pin lib_pin_name] eq "SI" && $slack < $scan_margin)
          || ([[get_property $path startpoint] is_top_level_port] && $slack < $margin)} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} break
    foreach pin $pins {
      insert_buffer -buffer_cell [get_name $cell] -load_pins $pin -buffer_name ${prefix}_$inserted \
        -net_name ${prefix}_net_$inserted
      incr inserted
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    puts "shift and port hold pass $pass: [llength $pins] pins"
  }
  puts "shift and port hold cells: $inserted"
  return $inserted
}
