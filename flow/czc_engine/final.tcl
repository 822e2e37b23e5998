source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/$::env(FINAL_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

# SUPPLIES OF KEPT CELLS
# global_connect passes over dont_touch cells, which left the port buffers without VDD and VSS.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "supplies joined on [llength $kept] kept cells"

# NAMES
# The clock tree stage names its SRAM clock feeds and its slew buffers after their nets, since
# insert_buffer gives both the same counter.
source [file dirname $::env(LIBS_TCL)]/cell_names.tcl
rename_cells_apart_from_nets

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the SS and FF corners read the same SPEF, each on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

# TIMING
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_final_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/6_final_hold.rpt
report_checks -scenes ss -path_delay max -format end -group_path_count 200 > $reports/6_final_setup_endpoints.rpt
report_checks -scenes ff -path_delay min -format end -group_path_count 200 > $reports/6_final_hold_endpoints.rpt

# Setup binds at SS and hold at FF, so the worst of each is that corner's.
report_worst_slack -max -digits 1 > $reports/6_final_timing.rpt
report_tns -max -digits 1 >> $reports/6_final_timing.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.rpt
report_tns -min -digits 1 >> $reports/6_final_timing.rpt
puts [exec cat $reports/6_final_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
set clock_report $reports/6_final_clock.rpt
source [file dirname [info script]]/clock_arrivals.tcl

# AREA AND CELLS
report_design_area
report_design_area > $reports/6_final_area.rpt
report_cell_usage -verbose -file $reports/6_final_cells.rpt

# THRESHOLD VOLTAGE MIX
# Fill, decaps and taps are left out.
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set mix [open $reports/6_final_vt.rpt w]
dict for {flavour count} $flavours {
  puts $mix [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $mix
puts [exec cat $reports/6_final_vt.rpt]
