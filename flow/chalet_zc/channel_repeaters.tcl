# SOUTH CHANNEL REPEATERS
# The south channel has no rows, so a buffer at a south pin is legalised about 140 um north at the
# band's lower edge, and so are the wire buffers that repair_design puts on the straight line over
# the south engines. rst_n, the one data pin left in the channel, is therefore buffered here: the
# port buffer stands at the channel's mouth and drives the channel wire alone, and repeaters
# divide the band wire to the far end evenly. The later repairs with -max_wire_length would
# otherwise stack more buffers at the mouth, so channel_nets.tcl holds the nets around them.
set channel_block [ord::get_db_block]
set channel_dbu [$channel_block getDbUnitsPerMicron]
set channel_spacing [expr {55 * $channel_dbu}]
set channel_db [ord::get_db]
set channel_input_cell [$channel_db findMaster BUFx6f_ASAP7_75t_L]
set channel_output_cell [$channel_db findMaster BUFx16f_ASAP7_75t_L]
set channel_repeater_cell [$channel_db findMaster BUFx12f_ASAP7_75t_L]

set band_bottom 0
foreach inst [$channel_block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == 0} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}

proc channel_place {inst point master} {
  $inst swapMaster $master
  lassign $point x y
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation [expr {max(0, $x)}] $y
  $inst setPlacementStatus PLACED
}

# The point at a distance along a path of corners, from the pin.
proc channel_point {corners distance} {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] from_x from_y
    lassign [lindex $corners $index] to_x to_y
    set leg [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg == 0 ? 0.0 : double($distance) / $leg}]
      return [list [expr {round($from_x + ($to_x - $from_x) * $fraction)}] [expr {round($from_y + ($to_y - $from_y) * $fraction)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $corners end]
}

# Every repeater and net is created in the order that the signal passes, from the driver side.
# Inputs run from the pin to the loads, outputs from the engine pin to the port buffer.
proc channel_chain {name driven last_loads corners length segments output} {
  global channel_block channel_repeater_cell
  foreach iterm $last_loads {
    $iterm disconnect
  }
  for {set index 1} {$index < $segments} {incr index} {
    set distance [expr {$output ? $length * ($segments - $index) / $segments : $length * $index / $segments}]
    set repeater [odb::dbInst_create $channel_block $channel_repeater_cell channel_${name}_$index]
    channel_place $repeater [channel_point $corners $distance] $channel_repeater_cell
    [$repeater findITerm A] connect $driven
    set driven [odb::dbNet_create $channel_block channel_${name}_$index]
    [$repeater findITerm Y] connect $driven
  }
  foreach iterm $last_loads {
    $iterm connect $driven
  }
}

proc channel_build {port} {
  global channel_block channel_spacing channel_input_cell channel_output_cell channel_repeater_cell band_bottom
  set bterm [$channel_block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set mouth [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $band_bottom]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [$buffer getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
      set far_net [$iterm getNet]
    }
  }

  # The far end is the engine pin, or the middle of the loads for rst_n.
  set loads {}
  set x 0
  set y 0
  foreach iterm [$far_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend loads $iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set far [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set length [expr {abs([lindex $far 0] - [lindex $mouth 0]) + abs([lindex $far 1] - [lindex $mouth 1])}]
  set segments [expr {max(1, int(ceil(double($length) / $channel_spacing)))}]

  channel_place $buffer $mouth [expr {$output ? $channel_output_cell : $channel_input_cell}]
  if {$segments == 1} {
    return [list $port $length 0]
  }

  set name [string map {[ _ ] {}} $port]
  set last_loads [expr {$output ? [list [$buffer findITerm A]] : $loads}]
  set corners [list $mouth [list [lindex $far 0] [lindex $mouth 1]] $far]
  channel_chain $name $far_net $last_loads $corners $length $segments $output
  return [list $port $length [expr {$segments - 1}]]
}

foreach port {rst_n} {
  lassign [channel_build $port] port length repeaters
  puts [format "channel %s: %.1f um from the mouth, %d repeaters" $port [expr {double($length) / $channel_dbu}] $repeaters]
}

# ENGINE SCAN PINS
# An engine's scan pins stand on its spine edge near its clk pin, and the top's at the foot of the
# port blocks. Left to repair_design, the wire between them took uneven repeaters, one of them
# driving 109 um across a corner of an engine, and the top used 293 ps of the 255 that the
# engine's scan budget leaves it (run t17, scan_out[30]). Each engine scan pin is therefore
# wired as rst_n is: the port buffer at the pin, and repeaters at even steps up the port block's
# rows to the band and along the band to the engine pin. The spine's chains are stitched after
# placement and keep their own port buffers. A BUFx12f stage takes about 26 ps before its load,
# so the repeaters stand 75 um apart rather than the 55 um of rst_n: at placement, 55 um gave
# 35 ps a stage and 223 ps from engine 1's scan_out[4] to its port.
set scan_spacing [expr {75 * $channel_dbu}]
set band_top [[$channel_block getDieArea] yMax]
foreach inst [$channel_block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > 0} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

proc scan_build {port} {
  global channel_block channel_dbu scan_spacing channel_input_cell channel_output_cell channel_repeater_cell band_bottom band_top
  set bterm [$channel_block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
    return {}
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[[$buffer getMaster] isBlock]} {
    return {}
  }
  set far_net "NULL"
  foreach iterm [$buffer getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
      set far_net [$iterm getNet]
    }
  }
  if {$far_net eq "NULL" || [llength [$far_net getITerms]] != 2} {
    return {}
  }
  set engine_pin {}
  foreach iterm [$far_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set engine_pin $iterm
    }
  }
  if {$engine_pin eq ""} {
    return {}
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [$pin yMin]
  lassign [$engine_pin getAvgXY] found far_x far_y
  set level [expr {min(max($far_y, $band_bottom + 2 * $channel_dbu), $band_top - 4 * $channel_dbu)}]
  set corners [list [list $pin_x $pin_y] [list $pin_x $level] [list $far_x $level] [list $far_x $far_y]]
  set length [expr {abs($level - $pin_y) + abs($far_x - $pin_x) + abs($far_y - $level)}]
  set segments [expr {max(1, int(ceil(double($length) / $scan_spacing)))}]

  set master [expr {$output ? $channel_output_cell : $channel_input_cell}]
  set die_east [expr {[[$channel_block getDieArea] xMax] - [$master getWidth] / 2}]
  channel_place $buffer [list [expr {min($pin_x, $die_east)}] $pin_y] $master
  if {$segments == 1} {
    return [list $port $length 0]
  }
  set name [string map {[ _ ] {}} $port]
  set last_loads [expr {$output ? [list [$buffer findITerm A]] : [list $engine_pin]}]
  channel_chain $name $far_net $last_loads $corners $length $segments $output
  return [list $port $length [expr {$segments - 1}]]
}

set scan_wired 0
foreach bterm [$channel_block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set built [scan_build [$bterm getName]]
  if {![llength $built]} continue
  lassign $built port length repeaters
  puts [format "scan wire %s: %.1f um, %d repeaters" $port [expr {double($length) / $channel_dbu}] $repeaters]
  incr scan_wired
}
if {$scan_wired != 64} {
  utl::error FLW 19 "scan wires: $scan_wired engine scan pins wired, 64 expected"
}
