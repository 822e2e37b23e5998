source $::env(LIBS_TCL)

# ENGINE VIEWS
read_lef $::env(TOP_ENGINE_LEF)
read_liberty -corner ss $::env(TOP_ENGINE_LIB_SS)
read_liberty -corner ff $::env(TOP_ENGINE_LIB_FF)
if {"tt" in $corners} {
  read_liberty -corner tt $::env(TOP_ENGINE_LIB_TT)
}

# DESIGN
if {[info exists ::env(TOP_INPUT_DB)] && $::env(TOP_INPUT_DB) ne ""} {
  read_db $::env(TOP_INPUT_DB)
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(DESIGN)
}
source $::env(RC_TCL)

# POWER LAYERS
# The platform gives M8, M9 and their vias no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3
