source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/4_2_spares.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# LEGALISATION
detailed_placement
source [file dirname $::env(LIBS_TCL)]/mirror.tcl
mirror_cells
check_placement -verbose

# REPORTS
# Setup at SS with the SDC's uncertainty and derates, on placed wire estimates and ideal clocks.
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/4_place_setup.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $reports/4_place_endpoints.rpt
report_cell_usage -verbose -file $reports/4_place_cells.rpt
report_design_area > $reports/4_place_area.rpt
report_tns -digits 1 > $reports/4_place_tns.rpt
report_worst_slack -max -digits 1 >> $reports/4_place_tns.rpt

# THRESHOLD VOLTAGE MIX
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set mix [open $reports/4_place_vt.rpt w]
dict for {flavour count} $flavours {
  puts $mix [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $mix

write_db $::env(OUT_DIR)/4_place.odb
