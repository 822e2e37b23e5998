# SNAPSHOT
# A net counts as changed when its pins differ, or when any cell on it is new, moved, flipped or
# of another master.
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc eco_cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

proc eco_snapshot {} {
  set ::eco_cells [dict create]
  set ::eco_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
  }
}

# LEGALISATION
# Cells that were there before are locked, so that only new and resized cells move. A full
# legalisation would also flip every mirrored cell back and leave its wires off its pins.
proc eco_legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_cells $name]
        && [dict get $::eco_cells $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new or resized cell keeps a site free on each side, so that it does not abut a cell whose
  # wires stay and take the access point of its pin. That is the likely cause of DRT-1231 in the
  # ECO tries on runs t14 and e10; it was reasoned, not shown.
  set moving [lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isBlock]} continue
    set inst
  }]
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_changed_nets {} {
  set moved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [eco_cell_state $inst]} {
      dict set moved $name 1
    }
  }
  set ::eco_moved [dict size $moved]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set differs [expr {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$differs} break
      set differs [dict exists $moved [[$iterm getInst] getName]]
    }
    if {$differs} {
      lappend changed $net
    }
  }
  return $changed
}

# ROUTES
# Only the changed nets lose their wires. The incremental global route reads the guides that
# detailed routing saved as the untouched nets' congestion and writes new guides for the changed
# nets. Every net that keeps its wire then loses its guides, because the detailed router routes
# every net that has guides, over its old wires, which is a full route.
proc eco_reroute {prefix} {
  set ::eco_added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $::eco_cells]}]
  set ::eco_nets 0
  set ::eco_changed_names {}
  set listing [open ${prefix}_changed.txt w]
  foreach net [eco_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $listing [$net getName]
    lappend ::eco_changed_names [$net getName]
    incr ::eco_nets
  }
  close $listing
  eco_stranded_nets ${prefix}_stranded_nets.txt
  puts "eco: $::eco_moved cells new or changed, $::eco_nets nets to route again"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  eco_clear_guides
}

# The nets that an earlier try left with a pin that has no access point lose their wires too. A
# pin taken off and put back marks the net for the incremental global route.
proc eco_stranded_nets {file} {
  if {![file exists $file]} return
  set handle [open $file]
  set names [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr ::eco_nets
    puts "eco: $name routed again, stranded in an earlier try"
  }
}

proc eco_clear_guides {} {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 15 "eco: $unguided nets to be routed have no guides"
  }
}

# The router can stop with DRT-1231 on a pin without an access point, ten minutes or more into the
# route. An aborted route leaves most nets without wires or guides (39,222 in run t14e), so the
# session cannot go on. The pins go to ${prefix}_stranded.txt with their nets, marked changed or
# untouched, and the nets to ${prefix}_stranded_nets.txt, which the next try routes again. The
# stage then fails with FLW-14, and the make rule tries again.
#
# A route can also end with violations that it cannot clear, since a net that keeps its wire is
# fixed: on the clean run of f1b053f, 23 shorts on M2 stayed from the fourth pass to the eighth,
# while the router's memory rose from 16 to 38 GB in its stubborn passes. The route is therefore
# held to ECO_ROUTE_PASSES passes, and the nets of any violation left go to the same list, so that
# the next try routes them again too.
proc eco_route_nets {prefix route_log} {
  set block [ord::get_db_block]
  set pins [open ${prefix}_stranded.txt w]
  set nets [open ${prefix}_stranded_nets.txt a]
  set count 0
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      puts $pins "$pin no net"
      continue
    }
    set changed [expr {[lsearch -exact $::eco_changed_names [$net getName]] >= 0 ? "changed" : "untouched"}]
    puts $pins "$pin [$net getName] $changed"
    puts $nets [$net getName]
    incr count
  }
  if {[file exists ${prefix}_drc.rpt]} {
    set handle [open ${prefix}_drc.rpt]
    set report [read $handle]
    close $handle
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name in {VDD VSS}} continue
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
          utl::error FLW 17 "eco: the route's violation report names net $name, which the block does not hold"
        }
        set changed [expr {[lsearch -exact $::eco_changed_names [$net getName]] >= 0 ? "changed" : "untouched"}]
        puts $pins "violation [$net getName] $changed"
        puts $nets [$net getName]
        incr count
      }
    }
  }
  close $pins
  close $nets
  return $count
}

proc eco_detailed_route {prefix} {
  file delete -force ${prefix}_drc.rpt
  set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 64}]
  set failed [catch {tee -variable route_log "detailed_route -output_drc ${prefix}_drc.rpt -verbose 1 -droute_end_iter $passes"} message]
  if {!$failed} {
    set left 0
    if {[file exists ${prefix}_drc.rpt]} {
      set left [regexp -all -line {^\s*violation type:} [exec cat ${prefix}_drc.rpt]]
    }
    if {$left == 0} {
      return
    }
    set message "$left violations left after $passes passes"
  }
  set count [eco_route_nets $prefix $route_log]
  if {$count == 0} {
    utl::error FLW 18 "eco: detailed route failed ($message) and named no net to route again"
  }
  utl::error FLW 14 "eco: detailed route stopped ($message); $count nets to route again in ${prefix}_stranded.txt"
}

# USEFUL SKEW
# The endpoints are read first, since a netlist change invalidates the paths. insert_buffer appends
# one counter to both names, so the buffer and its net need prefixes of their own: with one prefix,
# run e6 gave 29 instances the names of their nets, which the netlist cannot hold and the
# parasitics then miss. With a list of clock pins, no flop may end up more than late_limit ps after
# their mean arrival.
proc eco_useful_skew {buffer step hold_margin window} {
  set late_ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend late_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set mean {}
  if {[llength $window]} {
    lassign $window clock_pins late_limit
    set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set skewed 0
  foreach end $late_ends {
    lassign $end pin_name slack
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} continue
    set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set room [expr {min([get_property $output slack_max], [get_property $pin slack_min] - $hold_margin) - 10.0}]
    if {$mean ne ""} {
      set room [expr {min($room, $mean + $late_limit - [get_property $clock_pin arrival_max_rise])}]
    }
    set count [expr {min(3, int(ceil((5.0 - $slack) / $step)), int(floor($room / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins $clock_pin -buffer_name clk_skew_buffer_$skewed \
        -net_name clk_skew_net_$skewed
      [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
      incr skewed
    }
    if {$count > 0} {
      puts [format "eco: %s, slack %.1f ps, %d delay buffers on its clock" [get_full_name $cell] $slack $count]
    }
  }
  puts "eco: $skewed clock delay buffers"
}

# TIMING
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# A stage whose SDC picks a register from the clock arrivals sets ::eco_after_spef to the command
# that reads the SDC again, so that the pick is made on the extracted parasitics, as at sign-off.
proc eco_timing {spef report} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  if {[info exists ::eco_after_spef]} {
    uplevel #0 $::eco_after_spef
  }
  with_output_to_variable timing {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
  set file [open $report w]
  puts $file $timing
  close $file
  puts $timing
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count]]
}

# The first session extracts the routed database and stops. The second reads that SPEF, and with
# the parasitics source set to placement, a net that repair changes is estimated again and no other.
proc eco_parasitics {spef report} {
  define_process_corner -ext_model_index 0 X
  if {$::env(ECO_PHASE) eq "extract"} {
    eco_extract $spef
    exit
  }
  set before [eco_timing $spef $report]
  est::set_parasitics_src placement
  return $before
}

# CHECK
# The stage must only repair. Setup, hold or slew left worse than the routed database had them
# fails it, and make then deletes the database. The database is written ahead of extraction.
proc eco_finish {database spef prefix before started} {
  write_db $database
  eco_extract $spef
  set after [eco_timing $spef ${prefix}_after.rpt]
  lassign $before setup_before hold_before slew_before
  lassign $after setup_after hold_after slew_after
  set added $::eco_added
  set summary [open ${prefix}_cells.rpt w]
  puts $summary "nets routed again $::eco_nets"
  puts $summary "cells added $added"
  puts $summary "cells new or changed $::eco_moved"
  puts $summary [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps" [expr {$setup_before * 1e12}] \
    [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  puts $summary "slew violations $slew_before to $slew_after"
  puts $summary "run time [expr {[clock seconds] - $started}] s"
  close $summary
  puts [exec cat ${prefix}_cells.rpt]
  if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) || $slew_after > $slew_before} {
    file rename -force $database [file rootname $database]_rejected.odb
    utl::error FLW 12 "the ECO left timing worse than the routed database; kept as [file rootname $database]_rejected.odb"
  }
}
