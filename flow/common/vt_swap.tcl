# VT SWAP
# A cell and its twin of the other threshold share one layout apart from the implant layers, so a
# swap changes no pin and no wire, and the routed database needs no new route. Setup misses at SS
# take LVT twins of the RVT cells on their paths, and hold misses at FF take RVT twins of LVT cells,
# each only where the other check keeps its guard at the cell's output.
proc vt_twin {master threshold} {
  if {![regsub {_ASAP7_75t_[LR]$} $master "_ASAP7_75t_$threshold" twin] || $twin eq $master} {
    return ""
  }
  return $twin
}

# The cells that a pass would swap on the paths of the given kind, at most one a path for hold,
# since one RVT cell gives several ps, and every candidate for setup.
proc vt_swap_candidates {kind target guard} {
  set from [expr {$kind eq "max" ? "R" : "L"}]
  set to [expr {$kind eq "max" ? "L" : "R"}]
  set other [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  # The pins are read off every path first, since a slack query can free the paths.
  set routes {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 2000 -endpoint_path_count 4] {
    lappend routes [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  }
  set found [dict create]
  foreach route $routes {
    foreach name $route {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      if {[dict exists $::vt_swap_refused [get_full_name $cell]]} continue
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_$from $master] || [vt_twin $master $to] eq ""} continue
      if {[get_property $pin $other] < $guard} continue
      dict set found [get_full_name $cell] [vt_twin $master $to]
      if {$kind eq "min"} break
    }
  }
  return $found
}

# The worst slack of the other check at the cell's outputs.
proc vt_swap_other_slack {cell kind} {
  set other [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin $other])}]
  }
  return $worst
}

# Each swap is read again at once: a cell whose swap leaves the other check under its own target
# at the cell's outputs takes its old master back. In run t17 the guard was read before a pass,
# and the hold pass slowed one path that other swaps of the same pass had already shortened, from
# +6.0 ps to -2.1 ps of setup at sign-off.
# A cell taken back is not tried again, so that a hold path can take its next cell.
set ::vt_swap_refused [dict create]
proc vt_swap {kind target guard passes other_target} {
  set swapped 0
  set taken_back 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set found [vt_swap_candidates $kind $target $guard]
    if {![dict size $found]} break
    set kept 0
    dict for {name twin} $found {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      replace_cell $cell $twin
      if {[vt_swap_other_slack $cell $kind] < $other_target} {
        replace_cell $cell $master
        dict set ::vt_swap_refused $name 1
        incr taken_back
        continue
      }
      incr kept
    }
    incr swapped $kept
    puts [format "vt swap %s pass %d: %d of %d cells kept, worst slack %.1f ps" \
      [expr {$kind eq "max" ? "setup" : "hold"}] $pass $kept [dict size $found] [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
    if {!$kept} break
  }
  puts "vt swap [expr {$kind eq "max" ? "setup" : "hold"}]: $swapped cells, $taken_back swaps taken back"
  return $swapped
}

# A pin over the slew limit gets the LVT twin of its driver, which is the stronger of the two.
proc vt_swap_slew {guard} {
  with_output_to_variable listing {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $listing] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$pin eq "" || [get_property $pin is_clock] || [get_property $pin slack_min] < $guard} continue
    set cell [get_cells -of_objects $pin]
    set twin [vt_twin [get_property $cell ref_name] L]
    if {$twin ne "" && [string match *_R [get_property $cell ref_name]] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      dict set drivers [get_full_name $cell] $twin
    }
  }
  dict for {name twin} $drivers {
    replace_cell [get_cells $name] $twin
  }
  puts "vt swap slew: [dict size $drivers] drivers"
  return [dict size $drivers]
}

# PARASITICS
# Extraction drops the router's patches from the database, so it has a session of its own, which
# writes the SPEF and ends. The swap session reads that SPEF at both corners.
proc vt_swap_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  if {$::env(SWAP_PHASE) eq "extract"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    exit
  }
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# STAGE
# Setup is judged in mode func, and hold with scan_en free, so that shift paths count too. The
# stage must only repair: a figure left worse than the routed database had it fails the stage.
proc vt_swap_figures {} {
  set setup [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count]]
}

proc vt_swap_stage {prefix database setup_target hold_target guard} {
  set before [vt_swap_figures]
  set setup_cells [vt_swap max $setup_target $guard 8 $hold_target]
  incr setup_cells [vt_swap_slew $guard]
  unset_case_analysis [get_ports scan_en]
  set hold_cells [vt_swap min $hold_target $guard 8 $setup_target]
  set_case_analysis 0 [get_ports scan_en]
  # A last setup pass takes what hold swaps still cost, each swap read again against hold.
  incr setup_cells [vt_swap max $setup_target $guard 4 $hold_target]
  set after [vt_swap_figures]
  lassign $before setup_before hold_before slew_before
  lassign $after setup_after hold_after slew_after
  set summary [open ${prefix}_cells.rpt w]
  puts $summary "cells made LVT for setup and slew $setup_cells"
  puts $summary "cells made RVT for hold $hold_cells"
  puts $summary [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
  puts $summary "slew violations $slew_before to $slew_after"
  close $summary
  puts [exec cat ${prefix}_cells.rpt]
  if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0) || $slew_after > $slew_before} {
    utl::error FLW 17 "vt swap: timing left worse than the routed database had it"
  }
  write_db $database
}
