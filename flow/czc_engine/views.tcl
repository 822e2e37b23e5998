# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corner $::env(CORNER)
set libraries [dict get {ss SS_LIBS tt TT_LIBS ff FF_LIBS} $corner]
set suffix [string toupper $corner]
set views $::env(VIEW_DIR)
file mkdir $views

# TECHNOLOGY, CELLS AND CORNER
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(OUT_DIR)/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# A session with VIEW_MODE writes that mode's SDC as signed off, clk driver included, with the
# budgets' reference register written out by name. The parasitics are read first, because that
# register is the one nearest the mean clock arrival.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $::env(OUT_DIR)/6_final.spef
  read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
  write_sdc -no_timestamp $views/czc_engine_$mode.sdc
  exit
}

# CONSTRAINTS AND PARASITICS
# The make target sets CZC_VIEW_SDC, which leaves clk without a driving cell. The model would
# otherwise count that cell's delay into every arc.
if {![info exists ::env(CZC_VIEW_SDC)]} {
  error "views: CZC_VIEW_SDC is not set, so the timing model would hold the clk driver's delay"
}
read_sdc $::env(SDC_FUNC)
read_spef $::env(OUT_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
write_timing_model -library_name czc_engine_$suffix -cell_name czc_engine $views/czc_engine_$suffix.lib
file copy -force $::env(OUT_DIR)/6_final.spef $views/czc_engine_$suffix.spef

# ABSTRACT AND NETLIST
# Neither depends on the corner, so they are written with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/czc_engine.lef
  write_verilog $views/czc_engine.v
  source [file dirname $::env(LIBS_TCL)]/spare_list.tcl
  write_spare_list $views/czc_engine_spares.txt
}
