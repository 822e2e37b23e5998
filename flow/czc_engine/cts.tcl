source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUFFER)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# CLOCK PINS OFF THE ROOT
# The tree builder puts SRAMs and clock gates on a macro tree of their own and then delays the
# register tree to match it, which cost e3 about 110 ps of insertion. Both are taken off the clock
# here and hung on the register tree after CTS.
set root_net [[$block findBTerm clk] getNet]
set srams {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
    [$inst findITerm CLK] disconnect
  }
}

# ROOT BUFFER
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [add_buffer clk_root $clock_buffer $pin_x [expr {[$pin_box yMax] + 3 * $dbu}] $root_net]
set trunk [[$root findITerm Y] getNet]

# FREE REGISTERS
# Flops on the root net move behind a buffer at their centroid, from which CTS builds their tree.
set free [lsearch -all -inline -not -exact [$root_net getITerms] [$root findITerm A]]
set sum_x 0
set sum_y 0
foreach iterm $free {
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $free]
set free_root [add_buffer clk_free $clock_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk]
set free_net [[$free_root findITerm Y] getNet]
foreach iterm $free {
  $iterm disconnect
  $iterm connect $free_net
}
puts "clock: $count free registers, [llength $gates] clock gates, [llength $srams] SRAMs"

# Gated nets are renamed after their gate, so that -clk_nets gets plain names.
set gate_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  $net rename "[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_gclk"
  lappend gate_nets [$net getName]
}

# CLOCK TREE
# Each listed net gets a tree of its own, and none is balanced against another. That is done below.
clock_tree_synthesis -clk_nets [join [concat [list [$free_net getName]] $gate_nets] " "] -root_buf $::env(CTS_BUFFER) \
  -buf_list $::env(CTS_BUFFER) -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    }
  }
  return $found
}

proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found $inst {*}[buffers_below $output]
    }
  }
  return $found
}

proc arrivals {registers} {
  set values {}
  foreach inst $registers {
    lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return $values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

proc estimate_around {buffer} {
  foreach pin {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [$buffer getName]/$pin]]
  }
}

proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# GATE TAPS
# In e4c every gate hung on a trunk of its own from the root and was padded with up to seven
# BUFx2 to meet the free tree, so the two kinds of branch shared nothing below the root and moved
# apart by up to 88 ps once routed. Each gate now hangs on the free tree, at the net within reach
# whose driver arrives closest before the free registers' mean less the gate's own subtree and one
# feed buffer. The feed buffer stands beside the tap and drives the wire to the gate, so that the
# tree net sees one short stub whatever is done further down.
set free_registers [registers_below $free_net]
set tree_buffers [concat [list $free_root] [buffers_below $free_net]]
set reach $::env(GATE_TAP_REACH)
set feed_delay 30.0

set branches {}
foreach gate $gates {
  set nearest ""
  foreach tree_buffer $tree_buffers {
    set gap [distance $gate $tree_buffer]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $tree_buffer
      set nearest_gap $gap
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm Y] getNet]
  lappend branches [list $gate [registers_below [[$gate findITerm GCLK] getNet]]]
}
estimate_parasitics -placement

set target [mean [arrivals $free_registers]]
set subtrees {}
foreach branch $branches {
  lassign $branch gate registers
  lappend subtrees [expr {[mean [arrivals $registers]] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  [$gate findITerm CLK] disconnect
}

set feeds [dict create]
set taps {}
foreach branch $branches subtree $subtrees {
  set gate [lindex $branch 0]
  set wanted [expr {$target - $subtree - $feed_delay}]
  set best ""
  set earliest ""
  foreach tree_buffer $tree_buffers {
    if {[distance $gate $tree_buffer] > $reach} continue
    set arrival [output_arrival $tree_buffer]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $tree_buffer
      set earliest_arrival $arrival
    }
    if {$arrival <= $wanted && ($best eq "" || $arrival > $best_arrival)} {
      set best $tree_buffer
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    utl::error FLW 11 "no free tree buffer within $reach um of [$gate getName]"
  }
  lassign [centre $best] x y
  set feed [add_buffer clk_feed_[dict size $feeds] $clock_buffer $x $y [[$best findITerm Y] getNet]]
  [$gate findITerm CLK] connect [[$feed findITerm Y] getNet]
  dict set feeds [$gate getName] $feed
  lappend taps [format "gate tap: %-48s subtree %5.1f ps, wants %5.1f, on %s at %5.1f" [$gate getName] $subtree \
    $wanted [$best getName] [output_arrival $best]]
}
detailed_placement
estimate_parasitics -placement
puts [join $taps "\n"]

# BRANCH BALANCE
# Each gated branch is brought to the free registers' mean arrival at SS. Delay buffers in front of
# the gate make up a shortfall, and a branch that is late loses its last delay buffer or, with none
# left, moves its tap one level up the tree. The gain of a delay buffer is measured on each branch
# after every change. A step of more than 30 ps comes from a neighbour that moved, not from the
# buffer, so it is not trusted.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] eq [$::root getName]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

set tolerance $::env(SKEW_TOLERANCE)
set delay_buffer [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
set delays 0
set padding [dict create]
set gain [dict create]
set changed_before [dict create]
set short_before [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  set target [mean [arrivals $free_registers]]
  set changes 0
  foreach branch $branches {
    lassign $branch gate registers
    set name [$gate getName]
    if {![dict exists $padding $name]} {
      dict set padding $name {}
    }
    set short [expr {$target - [mean [arrivals $registers]]}]
    if {[dict exists $changed_before $name] && [dict get $changed_before $name] != 0} {
      set measured [expr {([dict get $short_before $name] - $short) / [dict get $changed_before $name]}]
      if {$measured >= 12.0 && $measured <= 30.0} {
        dict set gain $name $measured
      }
    }
    if {![dict exists $gain $name]} {
      dict set gain $name 20.0
    }
    set step [dict get $gain $name]
    set count 0
    if {abs($short) > max($tolerance, $step / 2)} {
      set count [expr {int(round($short / $step))}]
      if {$count == 0} {
        set count [expr {$short > 0 ? 1 : -1}]
      }
    }
    dict set short_before $name $short
    set chain [dict get $padding $name]
    set input [$gate findITerm CLK]

    if {$count < 0 && [llength $chain] == 0} {
      set input [[dict get $feeds $name] findITerm A]
      set parent [parent_net [$input getNet]]
      dict set changed_before $name 0
      if {$parent eq ""} {
        puts [format "balance pass %d: %-48s short %6.1f, no earlier tap" $pass $name $short]
        continue
      }
      $input disconnect
      $input connect $parent
      incr changes
      puts [format "balance pass %d: %-48s short %6.1f, tap moves up to %s" $pass $name $short [$parent getName]]
      continue
    }
    set count [expr {max($count, -[llength $chain])}]
    dict set changed_before $name $count
    if {$count == 0} continue
    puts [format "balance pass %d: %-48s short %6.1f gain %5.1f change %d" $pass $name $short $step $count]

    lassign [centre $gate] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      $input disconnect
      set buffer [add_buffer clk_delay_$delays $delay_buffer $x $y $net]
      $input connect [[$buffer findITerm Y] getNet]
      dict lappend padding $name $buffer
      incr delays
      incr changes
    }
    for {set index 0} {$index < -$count} {incr index} {
      set chain [dict get $padding $name]
      remove_buffer [lindex $chain end]
      dict set padding $name [lrange $chain 0 end-1]
      incr changes
    }
  }
  puts [format "balance pass %d: %d changes, free registers at %.1f ps" $pass $changes $target]
  if {$changes == 0} break
  detailed_placement
  estimate_parasitics -placement
}

set target [mean [arrivals $free_registers]]

# CLOCK PIN SLEW
# A few flops stand far from the rest of their leaf, or hang on an upper tree net. Pins over 35 ps
# at SS here get a tree buffer of their own at the centre of their flops. The slow flops of one net
# can lie far apart (in run e9, two at y 40 um and one at y 122 um on one leaf of entry_store[2]),
# so they are first grouped within 20 um of each other, and each group gets its own buffer.
# The new buffer adds a level, so it is fed from the tree net of their branch that brings them
# closest to the target once early nets are padded with delay buffers. The nets above them and
# every net of the branch driven within 30 um are tried.
# Routed clock slew came out about twice the placed estimate on these nets (106 ps at TT in run e8,
# with the buffer 83 um from one of its flops). A feed is therefore held to half the 60 ps limit on
# the new net and on every sink of the net that feeds it, where the long wire now hangs. A sink
# that was already slower may not get slower.
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

set slew_limit 30.0
set group_reach 20.0
set feed_reach 30.0
set slow [dict create]
foreach inst [concat $free_registers {*}[lmap branch $branches {lindex $branch 1}]] {
  set pin [get_pins [$inst getName]/CLK]
  if {[get_property $pin slew_max_rise] > 35.0} {
    dict lappend slow [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set groups {}
dict for {net members} $slow {
  set net_groups {}
  foreach inst $members {
    set placed 0
    for {set index 0} {$index < [llength $net_groups]} {incr index} {
      if {[distance $inst [lindex $net_groups $index 0]] <= $group_reach} {
        lset net_groups $index [concat [lindex $net_groups $index] [list $inst]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend net_groups [list $inst]
    }
  }
  foreach members $net_groups {
    lappend groups [list $net $members]
  }
}

set index 0
foreach group $groups {
  lassign $group net members
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins [$inst getName]/CLK]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set feed_nets {}
  for {set above [[[lindex $members 0] findITerm CLK] getNet]} {$above ne ""} {set above [parent_net $above]} {
    lappend feed_nets $above
  }
  foreach tree_buffer [buffers_below [lindex $feed_nets end]] {
    lassign [centre $tree_buffer] buffer_x buffer_y
    set near [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu) <= $feed_reach}]
    set tree_net [[$tree_buffer findITerm Y] getNet]
    if {$near && [lsearch -exact $feed_nets $tree_net] < 0} {
      lappend feed_nets $tree_net
    }
  }
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins -buffer_name clk_slew_$index -net_name clk_slew_net_$index
  set buffer [[[[[lindex $members 0] findITerm CLK] getNet] getFirstOutput] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  set input [$buffer findITerm A]

  # A net that the buffer leaves is estimated again, so that it holds no wire of an earlier try.
  # Each net is also tried without the buffer, with the flops on it directly, which saves a level
  # where a tree net of the branch is driven close by.
  set leaf [[$buffer findITerm Y] getNet]
  set best ""
  foreach above $feed_nets {
    set previous [$input getNet]
    $input disconnect
    if {$previous ne "NULL"} {
      est::estimate_parasitic_net [get_nets [$previous getName]]
    }
    set before [worst_slew [sink_pins $above]]
    $input connect $above
    estimate_around $buffer
    foreach direct {0 1} {
      if {$direct} {
        foreach inst $members {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $above
        }
        est::estimate_parasitic_net [get_nets [$above getName]]
      }
      set error [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
      set slew [worst_slew $pins]
      set feed_slew [worst_slew [sink_pins $above]]
      set fits [expr {$slew <= $slew_limit && $feed_slew <= max($slew_limit, $before + 1.0)}]
      set steps [expr {$error < 0 && !$direct ? round(-$error / 20.0) : 0}]
      set score [expr {abs($error + 20.0 * $steps) + 2.0 * $steps + ($fits ? 0.0 : 1000.0 + $slew + $feed_slew)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $above $direct $slew $feed_slew $fits]
      }
    }
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf
    }
    estimate_around $buffer
  }
  lassign $best score above direct slew feed_slew fits
  $input disconnect
  $input connect $above
  set name [$buffer getName]
  if {$direct} {
    remove_buffer $buffer
  }
  estimate_parasitics -placement
  if {!$fits} {
    utl::warn FLW 13 [format "clock slew: no feed keeps %s under %.0f ps, best %.1f ps, %.1f on its feed" \
      $name $slew_limit $slew $feed_slew]
  }

  set padded 0
  set error [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
  while {!$direct && $padded < 4 && $error < -10.0} {
    set net_above [$input getNet]
    $input disconnect
    set delay [add_buffer clk_delay_$delays $delay_buffer $x $y $net_above]
    $input connect [[$delay findITerm Y] getNet]
    incr delays
    incr padded
    estimate_parasitics -placement
    set error [expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $target}]
  }
  puts [format "clock slew: %d flops on %s %s at (%.1f, %.1f), fed from %s, %d delay buffers, %.1f ps from the target, slew %.1f ps, %.1f on its feed" \
    [llength $members] $net [expr {$direct ? "moved without a buffer" : "behind $name"}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [$above getName] $padded $error $slew $feed_slew]
  incr index
}
detailed_placement
estimate_parasitics -placement

# SRAM BRANCH
# Each SRAM gets a tree buffer of its own beside its clock pin. Its input joins the free tree net,
# within reach, that brings the SRAM pin closest to the registers' mean arrival at SS less the
# lead. The few nets whose driver arrives nearest that target are tried in turn, with the wire to
# the new buffer estimated each time. An early net can be padded with delay buffers and a late one
# cannot, so the nets tried lean early, and an early net is judged by what padding leaves over,
# with a little against each delay buffer.
set register_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set arrivals {}
foreach pin $register_clocks {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SRAM_CLOCK_LEAD)}]
set reach $::env(SRAM_CLOCK_REACH)
set index 0
set sram_feeds {}
foreach sram $srams {
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set outward [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 2 : -2 - [$clock_buffer getWidth] / double($dbu)}]
  set buffer [odb::dbInst_create $block $clock_buffer sram_clkbuf_$index]
  $buffer setLocation [expr {$pin_x + int($outward * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clk_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  [$sram findITerm clk] connect $branch
  set feed [odb::dbInst_create $block $clock_buffer sram_feed_$index]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block sram_feed_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  lappend sram_feeds [list $sram $feed]
  incr index

  set candidates {}
  set early {}
  foreach tree_buffer [concat [list $root] $tree_buffers] {
    lassign [centre $tree_buffer] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} continue
    set error [expr {[output_arrival $tree_buffer] + $::env(SRAM_BUFFER_DELAY) + $feed_delay - $target}]
    lappend candidates [list [expr {$error > 0 ? 3 * $error : -$error / 3}] $tree_buffer]
    if {$error < -20} {
      lappend early [list $distance $tree_buffer]
    }
  }

  # The estimate leaves out the feed's wire, which made every net tried for one packed SRAM 30 ps
  # late or more. The two nearest nets that are clearly early are always tried as well.
  set tried {}
  foreach candidate [concat [lrange [lsort -real -index 0 $candidates] 0 3] [lrange [lsort -real -index 0 $early] 0 1]] {
    lappend tried [lindex $candidate 1]
  }
  set best ""
  foreach tree_buffer [lsort -unique $tried] {
    lassign [centre $tree_buffer] x y
    $feed setLocation [expr {int($x)}] [expr {int($y)}]
    [$feed findITerm A] connect [[$tree_buffer findITerm Y] getNet]
    estimate_parasitics -placement
    set error [expr {[get_property [get_pins [$sram getName]/clk] arrival_max_rise] - $target}]
    set steps [expr {$error < 0 ? round(-$error / 20.0) : 0}]
    set score [expr {abs($error + 20.0 * $steps) + 2.0 * $steps}]
    puts [format "sram clock: %s from %s, %.1f ps from the target" [$sram getName] [$tree_buffer getName] $error]
    if {$best eq "" || $score < $best_score} {
      set best $tree_buffer
      set best_score $score
    }
    [$feed findITerm A] disconnect
  }
  if {$best eq ""} {
    utl::error FLW 10 "no tree buffer within $reach um of [$sram getName]"
  }
  lassign [centre $best] x y
  $feed setLocation [expr {int($x)}] [expr {int($y)}]
  [$feed findITerm A] connect [[$best findITerm Y] getNet]
  estimate_parasitics -placement

  set padded 0
  lassign [centre $buffer] x y
  set input [$buffer findITerm A]
  set error [expr {[get_property [get_pins [$sram getName]/clk] arrival_max_rise] - $target}]
  while {$padded < 8 && $error < -10.0} {
    set net [$input getNet]
    $input disconnect
    set delay [add_buffer clk_delay_$delays $delay_buffer $x $y $net]
    $input connect [[$delay findITerm Y] getNet]
    incr delays
    incr padded
    estimate_parasitics -placement
    set error [expr {[get_property [get_pins [$sram getName]/clk] arrival_max_rise] - $target}]
  }
  puts "sram clock: [$sram getName] from [$best getName], $padded delay buffers, [format %.1f $error] ps from the target"
}
detailed_placement
estimate_parasitics -placement

# BUFFER TRIM
# Delay buffers move a branch in steps of about 20 ps, so balance leaves a branch up to 10 ps off,
# and the tree builder left subtrees of one tree up to 18 ps apart in run e6. Each feed, each tree
# buffer down to three levels below a gate (four below the free root) and each SRAM feed therefore
# takes the size that brings the mean of its own registers closest to the target. A buffer within
# 3 ps is left alone, and a size is refused if any clock pin below would get more slew than it had
# or than 35 ps at SS.
set suffix [string range $::env(CTS_BUFFER) [string first _ $::env(CTS_BUFFER)] end]
set trim_masters [lmap size {x4f x6f x8 x10 x12 x12f x16f x24} {[ord::get_db] findMaster BUF$size$suffix}]
set resized 0

proc clock_pins {registers} {
  lmap inst $registers {get_pins [$inst getName]/CLK}
}

proc pin_mean {pins} {
  mean [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc pin_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

# A new size drops the parasitics of both nets of the buffer, so they are estimated again.
proc resize {buffer master} {
  $buffer swapMaster $master
  estimate_around $buffer
}

proc trim {buffer pins target} {
  if {abs([pin_mean $pins] - $target) <= 3.0} return
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set watched [concat $pins $loads]
  set limit [expr {max(35.0, [pin_slew $watched])}]
  set original [$buffer getMaster]
  set best $original
  set best_error [expr {abs([pin_mean $pins] - $target)}]
  foreach master $::trim_masters {
    if {$best_error < 1.0} break
    if {$master eq $original} continue
    resize $buffer $master
    set error [expr {abs([pin_mean $pins] - $target)}]
    if {$error < $best_error - 0.5 && [pin_slew $watched] <= $limit} {
      set best $master
      set best_error $error
    }
  }
  resize $buffer $best
  if {$best ne $original} {
    incr ::resized
  }
}

proc trim_tree {net target depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers [registers_below $output]
    if {[llength $registers] == 0} continue
    trim $inst [clock_pins $registers] $target
    if {$depth > 1} {
      trim_tree $output $target [expr {$depth - 1}]
    }
  }
}

# The free registers set the target. The SRAMs follow the mean of every register.
for {set pass 0} {$pass < 2} {incr pass} {
  set target [mean [arrivals $free_registers]]
  trim_tree $free_net $target 4
  set target [mean [arrivals $free_registers]]
  foreach branch $branches {
    lassign $branch gate registers
    trim [dict get $feeds [$gate getName]] [clock_pins $registers] $target
    trim_tree [[$gate findITerm GCLK] getNet] $target 3
  }
  set target [expr {[pin_mean $register_clocks] - $::env(SRAM_CLOCK_LEAD)}]
  foreach pair $sram_feeds {
    lassign $pair sram feed
    trim $feed [get_pins [$sram getName]/clk] $target
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "buffer trim pass %d: %d buffers resized, free registers at %.1f ps" $pass $resized [mean [arrivals $free_registers]]]
}

# REPORTS
set target [mean [arrivals $free_registers]]
set summary [open $reports/5_1_tree_branches.rpt w]
puts $summary [format "%-52s %6s %-28s %7s %7s %7s %7s" branch flops tap padding mean min max]
set values [arrivals $free_registers]
puts $summary [format "%-52s %6d %-28s %7d %7.1f %7.1f %7.1f" [$free_root getName] [llength $values] [[[$free_root findITerm A] getNet] getName] 0 \
  [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
set padded_total 0
foreach branch $branches {
  lassign $branch gate registers
  set values [arrivals $registers]
  set chain [dict get $padding [$gate getName]]
  set tap [[dict get $feeds [$gate getName]] findITerm A]
  incr padded_total [llength $chain]
  puts $summary [format "%-52s %6d %-28s %7d %7.1f %7.1f %7.1f" [$gate getName] [llength $values] [[$tap getNet] getName] \
    [llength $chain] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $summary "delay buffers: $padded_total, free registers at [format %.1f $target] ps"
close $summary
puts [exec cat $reports/5_1_tree_branches.rpt]
report_clock_skew -digits 1 > $reports/5_1_tree_skew.rpt
set clock_report $reports/5_1_tree_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

write_db $::env(OUT_DIR)/5_1_tree.odb
