# Times in ps, capacitances in fF.

# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# Every engine port faces a register of the spine placed within about 15 um of the engine's south
# edge, on the spine's own branch of the H-tree. Figures at SS are late-derated SDFHx1 and BUFx2
# values, at FF early-derated ones.
#   input max: spine clock to QN 81 + one BUFx2 over the boundary wire 39 + tap spread 15
#              + OCV on the unshared tree 30 = 165, so 180
#   input min: the spine's hold buffers keep every input 40 past the engine's mean arrival at FF,
#              tap spread and OCV included
#   output max: boundary wire and BUFx2 39 + two spine hold buffers 78 + SDFHx1 setup 43
#               + tap spread 15 + OCV 30 = 205, so 220
#   output min: 0, the engine holds each output until its mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tile interface, from the spine's feed stage
set_input_delay {*}$outside -max 180 [get_ports {tile_valid tile_abort tile_data* tile_addr* tile_enable tile_max_sectors*}]
set_input_delay {*}$outside -min 40 [get_ports {tile_valid tile_abort tile_data* tile_addr* tile_enable tile_max_sectors*}]
set_output_delay {*}$outside -max 220 [get_ports {tile_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {tile_credit*}]

# Sector interface, to the spine's sector registers
set_input_delay {*}$outside -max 180 [get_ports sector_stall]
set_input_delay {*}$outside -min 40 [get_ports sector_stall]
set_output_delay {*}$outside -max 220 [get_ports {sector_valid sector_data* sector_addr* sector_index* sector_size*}]
set_output_delay {*}$outside -min 0 [get_ports {sector_valid sector_data* sector_addr* sector_index* sector_size*}]

# Reset, from the spine's second reset stage
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 40 [get_ports rst_n]

# Scan enable
set_input_delay {*}$outside -max 180 [get_ports scan_en]
set_input_delay {*}$outside -min 40 [get_ports scan_en]

# Scan chains, which run through the channel to the top's south pins without a register. Of the
# 862 ps from the top's mean arrival, the top takes its own 445 ps budget and about 255 ps of
# channel wire, which leaves the engine 162 ps from clk to scan_out and from scan_in to the
# first flop. 5% OCV on the engine's 400 ps tree takes about 40 ps of that.
set_input_delay {*}$outside -max 700 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
