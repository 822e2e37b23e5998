source $::env(LIBS_TCL)
read_db $::env(OUT_DIR)/4_1_gpl.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_PNR)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# SCAN ENABLE
# The functional SDC holds scan_en at 0, which would leave its 9,500 loads unrepaired and its
# port unbuffered, since buffer_ports skips inputs under case analysis.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# Scan ports get theirs when the chains are stitched. The buffers are kept out of later repair,
# which could otherwise remove them.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER)} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers: $port_buffers"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
# SS timing with the SDC's uncertainty and derates. Hold waits for the clock tree.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUT_DIR)/4_2_repair.odb
