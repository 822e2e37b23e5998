source $::env(LIBS_TCL)

# NETLIST
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(DESIGN)

# CELL COUNT
report_cell_usage -verbose -file $::env(REPORT_DIR)/1_synth_cells.rpt
report_cell_usage

write_db $::env(OUT_DIR)/2_1_load.odb
