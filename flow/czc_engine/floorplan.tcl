read_db $::env(OUT_DIR)/2_3_floorplan.odb

# TAPS
# Rows beside the SRAMs are cut with the halo, and each row end gets a tap as its end cap.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# SRAM LEGALITY
# Each SRAM must be fixed inside the outline, on the manufacturing grid, in an orientation that its
# LEF allows, with its M4 pins on track and clear of every other SRAM.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_pitch [ord::microns_to_dbu 0.048]
set m4_offset [ord::microns_to_dbu 0.012]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set faults {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name lies outside the outline"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  set pin [[[$inst findITerm clk] getMTerm] getBBox]
  set pin_y [expr {[$inst getOrient] in {R0 MY} ? $y + ([$pin yMin] + [$pin yMax]) / 2 : $y + [$box dy] - ([$pin yMin] + [$pin yMax]) / 2}]
  if {($pin_y - $m4_offset) % $m4_pitch} {
    lappend faults "$name has its M4 pins off track"
  }
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $srams] != 5} {
  lappend faults "[llength $srams] SRAMs found, 5 expected"
}
if {[llength $faults]} {
  utl::error FLW 1 "illegal SRAM placement:\n  [join $faults "\n  "]"
}

write_db $::env(OUT_DIR)/2_floorplan.odb
