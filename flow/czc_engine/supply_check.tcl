read_db $::env(OUT_DIR)/3_2_pins.odb

# LOGICAL SUPPLIES
# Every supply pin of every instance, taps and SRAMs included, must be on VDD or VSS.
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 2 "[llength $loose] supply pins off VDD and VSS:\n  [join [lrange $loose 0 49] "\n  "]"
}

# PHYSICAL SUPPLIES
# The grid must reach every instance from the block's own supply pins.
source $::env(RC_TCL)
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_grid_$net.rpt
}

write_db $::env(OUT_DIR)/3_pdn.odb
