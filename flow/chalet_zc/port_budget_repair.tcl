# ENGINE PORT BUDGETS
# The engine was signed off with inputs arriving 40 to 180 ps and outputs required 0 to 220 ps
# after its mean register arrival R, which is its clk pin's arrival plus its mean insertion
# (TOP_ENGINE_INSERTION_SS and _FF). The figures are taken as scripts/port_budget.tcl takes them,
# with the latest arrivals at SS and the earliest at FF, and without clock uncertainty. The scan
# pins keep budgets of their own: scan_in arrives 60 ps after R at the least (mode shift) and 700 at
# the most (mode func), and scan_out is required 0 to 700 ps after R. Hold repair does not give
# scan_in its 60 ps, because the engine's view asks for less.
set port_budget_limits {input {40 180} output {0 220}}

proc port_budget_limit {pin direction} {
  switch -glob [lindex [split $pin /] end] {
    scan_in* { return {60 700} }
    scan_out* { return {0 700} }
    default { return [dict get $::port_budget_limits $direction] }
  }
}

proc port_budget_scene_times {pin scene min_max} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set arrival {}
    set slack {}
    set iterator [$vertex path_iterator $edge $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[lindex [$path tag] 1] ne $scene} continue
      set value [$path arrival]
      # A pin that no path of this kind reaches carries an infinite arrival.
      if {abs($value) > 1e-6} continue
      lappend arrival [expr {$value * 1e12}]
      lappend slack [expr {[$path slack] * 1e12}]
    }
    $iterator finish
    if {![llength $arrival]} continue
    if {$min_max eq "max"} {
      lappend times [list [tcl::mathfunc::max {*}$arrival] [tcl::mathfunc::min {*}$slack]]
    } else {
      lappend times [list [tcl::mathfunc::min {*}$arrival] [tcl::mathfunc::min {*}$slack]]
    }
  }
  return $times
}

# Each figure is a dict of pin name to {direction SS FF}, where SS and FF are the check's used
# times in ps (an empty string where no path reaches the pin).
proc port_budget_figures {} {
  set setup_uncertainty 27  ;# as in the SDC
  set hold_uncertainty 8
  set period [get_property [get_clocks clk] period]
  set engines [get_cells -filter "ref_name == czc_engine" *]
  set means [dict create \
    ss [lindex $::env(TOP_ENGINE_INSERTION_SS) 1] ff [lindex $::env(TOP_ENGINE_INSERTION_FF) 1]]

  # Hold repair leaves its own uncertainty on the boundary clock pins, so those go to zero too.
  set clock_pins [concat [all_registers -clock_pins] [get_pins -of_objects $engines -filter "name == clk"]]
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 $clock_pins

  set figures [dict create]
  foreach engine $engines {
    set name [get_full_name $engine]
    set clock_pin [get_pins $name/clk]
    get_property $clock_pin slack_max_rise
    set reference [dict create]
    foreach {scene min_max} {ss max ff min} {
      set rise [lindex [port_budget_scene_times $clock_pin $scene $min_max] 0 0]
      dict set reference $scene [expr {$rise + [dict get $means $scene]}]
    }
    foreach pin [get_pins $name/*] {
      set port [get_name $pin]
      if {$port in {clk VDD VSS scan_en}} continue
      if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
      set direction [get_property $pin direction]
      get_property $pin slack_min_rise
      set used {}
      foreach {scene min_max} {ss max ff min} {
        set times [port_budget_scene_times $pin $scene $min_max]
        set mean_arrival [dict get $reference $scene]
        if {![llength $times]} {
          lappend used {}
        } elseif {$direction eq "input"} {
          set arrivals [lmap time $times {lindex $time 0}]
          set arrival [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
          lappend used [expr {$arrival - $mean_arrival}]
        } elseif {$min_max eq "max"} {
          set required [tcl::mathfunc::min {*}[lmap time $times {expr [join $time +]}]]
          lappend used [expr {$mean_arrival + $period - $required}]
        } else {
          set required [tcl::mathfunc::max {*}[lmap time $times {expr [join $time -]}]]
          lappend used [expr {$mean_arrival - $required}]
        }
      }
      dict set figures [get_full_name $pin] [list $direction {*}$used]
    }
  }

  set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
  unset_clock_uncertainty -hold $clock_pins
  return $figures
}

# One line a class: pins outside the limit and the worst figure.
proc report_port_budgets {figures title} {
  foreach direction {input output} {
    foreach {column corner} {1 ss 2 ff} {
      set outside 0
      set worst {}
      dict for {pin figure} $figures {
        if {[lindex $figure 0] ne $direction} continue
        set value [lindex $figure $column]
        if {$value eq ""} continue
        lassign [port_budget_limit $pin $direction] least most
        if {$corner eq "ss"} {
          if {$value > $most} { incr outside }
          if {$worst eq "" || $value - $most > [lindex $worst 2]} { set worst [list $value $pin [expr {$value - $most}]] }
        } else {
          if {$value < $least} { incr outside }
          if {$worst eq "" || $least - $value > [lindex $worst 2]} { set worst [list $value $pin [expr {$least - $value}]] }
        }
      }
      set bound [expr {$corner eq "ss" ? "over its most" : "under its least"}]
      puts [format "port budget %s %s %s %s: %d outside, worst %.1f ps at %s" \
        $title [string toupper $corner] $direction $bound $outside [lindex $worst 0] [lindex $worst 1]]
    }
  }
}

proc port_budget_load_centre {net} {
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
    incr loads
  }
  return [list [ord::dbu_to_microns [expr {$x / $loads}]] [ord::dbu_to_microns [expr {$y / $loads}]]]
}

# REPAIR
# Where an FF figure falls short, delay goes in beside the engine pin: a cell before an input pin
# or right after an output pin. Each pass moves every short pin's last cell one step up the ladder,
# or adds a cell once the last is the largest. A step that takes the pin's SS figure past its own
# limit less the margin is taken back, and that pin is left as it is.
#
# The FF shortfall may take a margin of its own: from global route to sign-off, t17's earliest
# engine inputs fell by up to 9.1 ps (45.0 ps after the repair, 35.9 ps at sign-off).
#
# At global route the figures are read on the global route's parasitics. On placement ones the SS
# guard read engine 2's outputs up to 3 ps low there (t23), and t22 signed off with engine 1's
# sector_valid at 220.8 ps after the repair had left it inside the guard.
# PARASITICS
# With -changed (the ECO stage, on extracted parasitics), only the nets of the repair's cells and of
# their engine pins are estimated again, so that every other net keeps its SPEF figures.
proc port_budget_estimate {parasitics cells} {
  if {$parasitics ne "-changed"} {
    estimate_parasitics $parasitics
    return
  }
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [dict keys $cells] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  foreach name [concat {*}[dict values $cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

proc repair_port_budgets {margin {early_margin ""} {parasitics -placement}} {
  if {$early_margin eq ""} {
    set early_margin $margin
  }
  set ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set largest [expr {[llength $ladder] - 1}]
  set block [ord::get_db_block]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set cells [dict create]
  set frozen [dict create]
  set count 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set figures [port_budget_figures]
    if {$pass == 1} {
      report_port_budgets $figures before
    }

    # SS limit
    foreach pin [dict keys $cells] {
      lassign [dict get $figures $pin] direction late
      set most [lindex [port_budget_limit $pin $direction] 1]
      if {$late eq "" || $late <= $most - $margin || [dict exists $frozen $pin]} continue
      set last [lindex [dict get $cells $pin] end]
      set master [[$block findInst $last] getMaster]
      set step [lsearch $ladder [$master getName]]
      if {$step > 0} {
        replace_cell [get_cells $last] [lindex $ladder [expr {$step - 1}]]
      } else {
        remove_buffers [get_cells $last]
        dict set cells $pin [lrange [dict get $cells $pin] 0 end-1]
        incr count -1
      }
      dict set frozen $pin 1
      set taken_back 1
    }
    # Trial t20's tree repair stopped with EST-0104 (inconsistent parasitics state) in its sixth
    # pass, the first that could take cells back there. Its cause was not found, so the estimate
    # is made again after any take-back, before the pass adds cells.
    if {[info exists taken_back]} {
      unset taken_back
      port_budget_estimate $parasitics $cells
    }

    # FF shortfall
    set short 0
    dict for {pin figure} $figures {
      lassign $figure direction late early
      set least [lindex [port_budget_limit $pin $direction] 0]
      if {$early eq "" || $early >= $least + $early_margin || [dict exists $frozen $pin]} continue
      incr short
      set chain [expr {[dict exists $cells $pin] ? [dict get $cells $pin] : {}}]
      set step [expr {[llength $chain] ? [lsearch $ladder [[[$block findInst [lindex $chain end]] getMaster] getName]] : $largest}]
      if {$step < $largest} {
        replace_cell [get_cells [lindex $chain end]] [lindex $ladder [expr {$step + 1}]]
        continue
      }
      set engine_pin [get_pins $pin]
      set name port_budget_[incr ::port_budget_serial]
      if {$direction eq "input"} {
        set box [[$block findITerm $pin] getBBox]
        set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $engine_pin -location $location -buffer_name $name
        set inserted [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
      } else {
        # The cell stands beside the loads, not the pin. An HB cell at the pin drove the whole wire
        # into the spine, which cost up to three times its FF delay at SS.
        set location [port_budget_load_centre [[$block findITerm $pin] getNet]]
        insert_buffer -buffer_cell [lindex $ladder 0] -net [get_nets -of_objects $engine_pin] -location $location -buffer_name $name
        foreach iterm [[[$block findITerm $pin] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            set inserted [$iterm getInst]
          }
        }
      }
      dict lappend cells $pin [$inserted getName]
      incr count
    }
    puts "port budget pass $pass: $short pins short at FF, $count cells"
    port_budget_estimate $parasitics $cells
    if {!$short} break
  }
  report_port_budgets [port_budget_figures] after
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  puts "port budget repair: $count cells on [llength [dict keys $cells]] pins, [dict size $frozen] pins held by their SS limit"
  return $count
}

# LATE FIGURES
# The FF repair above only adds delay. An SS figure over its limit is a path to or from an engine
# pin that setup repair leaves alone, since the engine's view times the pin against the engine's
# own registers, with hundreds of ps of slack. In the clean run of 9de5175 (t18r) three engine 2
# inputs used up to 210.9 ps against 180: a flop's QN with 135.5 ps of clock to output, then an
# INVx1 of 71.0 ps into the pin. Each pass takes the worst SS path of every pin within the margin
# of its limit and gives each cell on it (on the top's side of the pin) the next larger cell of its
# family and threshold. Delay and hold cells are left alone, since the FF repair would only add
# them back. A pin whose figure a pass left no better is not tried again.
proc port_budget_larger {master} {
  if {![info exists ::port_budget_dont_use]} {
    set ::port_budget_dont_use [dict create]
    foreach pattern $::env(DONT_USE_PNR) {
      foreach cell [get_lib_cells -quiet */$pattern] {
        dict set ::port_budget_dont_use [get_name $cell] 1
      }
    }
  }
  if {![regexp {^(.*?)(x(?:p?[0-9]+)(?:p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $master -> family size threshold]} {
    return ""
  }
  if {[string match HB* $family]} {
    return ""
  }
  set current [get_lib_cells -quiet */$master]
  if {$current eq ""} {
    return ""
  }
  set area [get_property [lindex $current 0] area]
  set pins [lsort [lmap pin [get_lib_pins -of_objects [lindex $current 0]] {get_name $pin}]]
  set best ""
  set best_area 1e30
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$threshold] {
    set name [get_name $cell]
    if {$name eq $master || [dict exists $::port_budget_dont_use $name]} continue
    if {![regexp "^${family}x(?:p?\[0-9\]+)(?:p\[0-9\]+)?f?_ASAP7_75t_$threshold\$" $name]} continue
    if {[lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]] ne $pins} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area && $cell_area < $best_area} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

proc repair_port_budgets_late {margin parasitics {passes 4} {take_back 0}} {
  set block [ord::get_db_block]
  set given_up [dict create]
  set resized 0
  set last [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set figures [port_budget_figures]
    set late {}
    dict for {pin figure} $figures {
      lassign $figure direction ss
      set most [lindex [port_budget_limit $pin $direction] 1]
      if {$ss eq "" || $ss <= $most - $margin || [string match *scan_* $pin] || [dict exists $given_up $pin]} continue
      if {[dict exists $last $pin] && $ss >= [dict get $last $pin] - 0.5} {
        dict set given_up $pin 1
        continue
      }
      dict set last $pin $ss
      lappend late [list $pin $direction $ss]
    }
    if {$pass == 1} {
      puts "port budget late: [llength $late] pins within $margin ps of their SS limit"
    }
    if {![llength $late]} break
    set sized [dict create]
    set original [dict create]
    set owners [dict create]
    foreach item $late {
      lassign $item pin direction ss
      set side [expr {$direction eq "input" ? "-to" : "-from"}]
      set path [lindex [find_timing_paths $side [get_pins $pin] -path_delay max -group_path_count 1] 0]
      if {$path eq ""} continue
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
        set cell [get_cells -of_objects $point_pin]
        set name [get_full_name $cell]
        if {[dict exists $sized $name] || [get_property $cell ref_name] eq "czc_engine"} continue
        if {[string match port_budget_* $name] || [string match hold* $name]} continue
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        set larger [port_budget_larger [get_property $cell ref_name]]
        if {$larger eq ""} continue
        dict set original $name [get_property $cell ref_name]
        replace_cell $cell $larger
        dict set sized $name $larger
        dict lappend owners $pin $name
        incr resized
      }
    }
    puts "port budget late pass $pass: [llength $late] pins, [dict size $sized] cells resized"
    # A resized cell keeps its wires, so on extracted parasitics (-changed) nothing is estimated
    # again.
    if {$parasitics ne "-changed"} {
      estimate_parasitics $parasitics
    }
    if {![dict size $sized]} break

    # TAKE-BACK
    # In the ECO's first try on the clean run of f1b053f, the pass left engine 2's outputs worse
    # (sector_addr[32] from 265.2 to 276.9 ps), estimated again or not. With take_back, the sizes
    # made for a pin that the pass left no better are taken back, and the pin is not tried again.
    # The global route stage runs without it, as in the clean runs, where sizes that gain nothing
    # stay (design review S20).
    if {!$take_back} continue
    set after [port_budget_figures]
    set taken_back 0
    foreach item $late {
      lassign $item pin direction ss
      if {![dict exists $owners $pin]} continue
      set now [lindex [dict get $after $pin] 1]
      if {$now ne "" && $now < $ss - 0.5} continue
      foreach name [dict get $owners $pin] {
        replace_cell [get_cells $name] [dict get $original $name]
        incr resized -1
        incr taken_back
      }
      dict set given_up $pin 1
    }
    if {$taken_back} {
      puts "port budget late pass $pass: $taken_back sizes taken back"
      if {$parasitics ne "-changed"} {
        estimate_parasitics $parasitics
      }
    }
  }
  report_port_budgets [port_budget_figures] late
  puts "port budget late repair: $resized cells resized, [dict size $given_up] pins left as they were"
  return $resized
}
