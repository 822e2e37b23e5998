# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set corner $::env(CORNER)
set suffix [string toupper $corner]
set views $::env(VIEW_DIR)
file mkdir $views

# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TOP_ENGINE_LEF)] {
  read_lef $lef
}

# LIBERTY OF THE CORNER
# The engines are timed by their own views of the same corner, as at the top's sign-off.
suppress_message STA 1212
foreach lib [concat $::env(${suffix}_LIBS) $::env(TOP_ENGINE_LIB_$suffix)] {
  read_liberty $lib
}
read_db $::env(OUT_DIR)/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# A session with VIEW_MODE writes that mode's SDC as signed off, with the budgets' reference
# register written out by name. The parasitics are read first, because that register is the one
# nearest the mean clock arrival.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $::env(OUT_DIR)/6_final.spef
  read_sdc [dict get [list func $::env(TOP_SDC) shift $::env(TOP_SDC_SHIFT)] $mode]
  write_sdc -no_timestamp $views/chalet_zc_$mode.sdc
  exit
}

# CONSTRAINTS AND PARASITICS
# The SDC drives every input through a BUFx4, clk included. The model would count that buffer's
# delay into every arc, and OpenSTA cannot take a driving cell off a port again, so the session
# reads a copy of the SDC whose drivers stop at the data inputs.
set handle [open $::env(TOP_SDC)]
set constraints [read $handle]
close $handle
set drivers [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$drivers != 1} {
  error "views: $::env(TOP_SDC) has $drivers driving cells on \[all_inputs\], where one was expected"
}
set model_sdc $::env(OUT_DIR)/views_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc
file delete $model_sdc
read_spef $::env(OUT_DIR)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF. It holds the top's
# nets only, and each engine's own SPEF goes under its instance.
write_timing_model -library_name chalet_zc_$suffix -cell_name chalet_zc $views/chalet_zc_$suffix.lib
file copy -force $::env(OUT_DIR)/6_final.spef $views/chalet_zc_$suffix.spef

# ABSTRACT AND NETLIST
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/chalet_zc.lef
  write_verilog $views/chalet_zc.v
  source [file dirname $::env(LIBS_TCL)]/spare_list.tcl
  write_spare_list $views/chalet_zc_spares.txt
}
