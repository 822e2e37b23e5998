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
  detailed_placement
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
  foreach net [eco_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr ::eco_nets
  }
  eco_stranded_nets ${prefix}_stranded.txt
  puts "eco: $::eco_moved cells new or changed, $::eco_nets nets to route again"
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  eco_clear_guides
}

# Nets that an earlier try of the stage left without an access point lose their wires as well. A
# pin taken off and put back marks such a net for the incremental global route.
proc eco_stranded_nets {file} {
  if {![file exists $file]} return
  set block [ord::get_db_block]
  foreach name [lsort -unique [split [string trim [read [open $file]]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr ::eco_nets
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

# A cell beside a change can take the access point that an untouched net's wire lands on, and the
# router then stops with DRT-1231, whose error names no pin. An aborted route leaves most nets
# without wires or guides (39,222 in run t14e), so the session cannot go on. The nets of the pins
# that the router's own lines name are added to a list that the next try of the stage routes
# again, and the stage fails.
proc eco_detailed_route {prefix} {
  if {![catch {tee -variable route_log "detailed_route -output_drc ${prefix}_drc.rpt -verbose 1"} message]} {
    return
  }
  set block [ord::get_db_block]
  set list [open ${prefix}_stranded.txt a]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $list [[$iterm getNet] getName]
    }
  }
  close $list
  utl::error FLW 14 "eco: detailed route stopped ($message); the nets named go into ${prefix}_stranded.txt for the next try"
}

# TIMING
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

proc eco_timing {spef report} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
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
    utl::error FLW 12 "the ECO left timing worse than the routed database"
  }
}
