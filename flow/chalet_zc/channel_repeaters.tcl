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

proc channel_point {mouth far distance} {
  lassign $mouth mouth_x mouth_y
  lassign $far far_x far_y
  set across [expr {abs($far_x - $mouth_x)}]
  if {$distance <= $across} {
    set step [expr {$far_x >= $mouth_x ? $distance : -$distance}]
    return [list [expr {$mouth_x + $step}] $mouth_y]
  }
  set step [expr {$distance - $across}]
  return [list $far_x [expr {$far_y >= $mouth_y ? $mouth_y + $step : $mouth_y - $step}]]
}

proc channel_place {inst point master} {
  $inst swapMaster $master
  lassign $point x y
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation [expr {max(0, $x)}] $y
  $inst setPlacementStatus PLACED
}

# Every repeater and net is created in the order that the signal passes, from the driver side.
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

  # Inputs run from the mouth to the loads, outputs from the engine pin to the port buffer.
  set name [string map {[ _ ] {}} $port]
  set driven $far_net
  set last_loads [expr {$output ? [list [$buffer findITerm A]] : $loads}]
  foreach iterm $last_loads {
    $iterm disconnect
  }
  for {set index 1} {$index < $segments} {incr index} {
    set distance [expr {$output ? $length * ($segments - $index) / $segments : $length * $index / $segments}]
    set repeater [odb::dbInst_create $channel_block $channel_repeater_cell channel_${name}_$index]
    channel_place $repeater [channel_point $mouth $far $distance] $channel_repeater_cell
    [$repeater findITerm A] connect $driven
    set driven [odb::dbNet_create $channel_block channel_${name}_$index]
    [$repeater findITerm Y] connect $driven
  }
  foreach iterm $last_loads {
    $iterm connect $driven
  }
  return [list $port $length [expr {$segments - 1}]]
}

foreach port {rst_n} {
  lassign [channel_build $port] port length repeaters
  puts [format "channel %s: %.1f um from the mouth, %d repeaters" $port [expr {double($length) / $channel_dbu}] $repeaters]
}
