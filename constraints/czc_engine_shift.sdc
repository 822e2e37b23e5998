# Times in ps, capacitances in fF.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views are written without a driver on clk, because the view
# would otherwise count the driver's delay into every arc of the engine.
if {![info exists ::env(CZC_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Functional ports keep their functional budgets. The chains run from the top's south pins
# through the spine without a register, so scan ports take the top's 3 ns shift budget plus
# 1 ns for the spine's wiring.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
# scan_in is held 60 ps past the mean arrival at FF by the channel wire at the top. With 0, the
# first flop of a chain needs about 50 ps of delay cells, which break its 100 ps budget in func.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 60 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
set_input_delay {*}$outside -max 180 [get_ports scan_en]
set_input_delay {*}$outside -min 40 [get_ports scan_en]

# Tile interface
set_input_delay {*}$outside -max 180 [get_ports {tile_valid tile_abort tile_data* tile_addr* tile_enable tile_max_sectors*}]
set_input_delay {*}$outside -min 40 [get_ports {tile_valid tile_abort tile_data* tile_addr* tile_enable tile_max_sectors*}]
set_output_delay {*}$outside -max 220 [get_ports {tile_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {tile_credit*}]

# Sector interface
set_input_delay {*}$outside -max 180 [get_ports sector_stall]
set_input_delay {*}$outside -min 40 [get_ports sector_stall]
set_output_delay {*}$outside -max 220 [get_ports {sector_valid sector_data* sector_addr* sector_index* sector_size*}]
set_output_delay {*}$outside -min 0 [get_ports {sector_valid sector_data* sector_addr* sector_index* sector_size*}]

# Reset
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]
