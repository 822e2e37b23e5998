proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "port_budget: $message"
  exit 1
}

set mode [setting MODE func]
set corner [setting CORNER ss]
set suffix [string toupper $corner]
set netlist [setting BUDGET_NETLIST build/chalet_zc/6_final.v]
set spef [setting BUDGET_SPEF build/chalet_zc/6_final.spef]
set engine_lib [setting BUDGET_ENGINE_LIB build/czc_engine/views/czc_engine_$suffix.lib]
set sdc [setting BUDGET_SDC constraints/chalet_zc_$mode.sdc]
set figures [setting BUDGET_FIGURES build/checks/port_budget/${mode}_$corner.txt]
file delete -force $figures
if {$corner ni {ss ff}} {
  stop "corner $corner: only ss and ff are judged"
}

# INPUTS
foreach path [list $netlist $spef $engine_lib $sdc] {
  if {![file exists $path]} {
    stop "$path missing"
  }
}
if {![info exists ::env(${suffix}_LIBS)]} {
  stop "${suffix}_LIBS is not set (run through make port-budget)"
}

# LIBERTY
# The engines are timed by their own view of the corner, with one corner in the session.
catch {suppress_message STA 1212}
foreach library [concat $::env(${suffix}_LIBS) [list $engine_lib]] {
  read_liberty $library
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The SPEF goes first, so that the SDC picks its reference register on extracted clock arrivals,
# and again after the SDC, whose loads are timed only once the SPEF is read again.
read_verilog $netlist
link_design chalet_zc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# UNCERTAINTY
# Both levels carry the same 27 ps setup and 8 ps hold uncertainty, each in its own check, so the
# top's required times at the engine pins are taken without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk] period]

set engines [get_cells -quiet -filter "ref_name == czc_engine" *]
if {[llength $engines] != 4} {
  stop "[llength $engines] instances of czc_engine in $netlist, where four were expected"
}

# FIGURES
# At SS an input's latest arrival and an output's earliest setup requirement, at FF an input's
# earliest arrival and an output's latest hold requirement, in ps. A requirement is the arrival
# at the pin plus its slack (less, for hold), so it holds the timer's common path credit.
set side [dict get {ss max ff min} $corner]
set binding [dict get {ss min ff max} $corner]
proc bound {function values} {
  set found {}
  foreach value $values {
    if {$value eq "" || [string match -nocase *inf* $value]} continue
    lappend found $value
  }
  if {![llength $found]} {
    return none
  }
  return [format %.2f [tcl::mathfunc::$function {*}$found]]
}

set lines [list [format "mode %s corner %s period %.2f" $mode $corner $period]]
set count 0
foreach engine $engines {
  set name [get_full_name $engine]
  lappend lines "tap $name [bound $side [list [get_property [get_pins $name/clk] arrival_${side}_rise]]]"
  foreach pin [get_pins $name/*] {
    set pin_name [get_full_name $pin]
    # The view lists the supply pins as plain inputs.
    if {[get_name $pin] in {clk VDD VSS}} continue
    set direction [get_property $pin direction]
    set constant [sta::pin_sim_logic_value $pin]
    if {$constant in {0 1}} {
      lappend lines "constant $pin_name $constant"
    } elseif {$direction eq "input"} {
      set arrivals [lmap edge {rise fall} {get_property $pin arrival_${side}_$edge}]
      lappend lines "input $pin_name [bound $side $arrivals]"
    } elseif {$direction eq "output"} {
      set required {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {[string match -nocase *inf* "$arrival $slack"]} continue
        lappend required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
      lappend lines "output $pin_name [bound $binding $required]"
    } else {
      stop "$pin_name is neither input nor output"
    }
    incr count
  }
}
lappend lines "end $count"

file mkdir [file dirname $figures]
set handle [open $figures.new w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $figures.new $figures
puts "port_budget: $count engine pins in mode $mode at $suffix written to $figures"
