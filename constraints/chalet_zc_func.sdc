# Times in ps, capacitances in fF.

# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in this mode, so the scan enable is held at 0.
set_case_analysis 0 [get_ports scan_en]

# OCV
# The engines are timed by their own views, which already hold the SRAMs' 10% derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST STREAMS
set west_inputs [get_ports {in_valid[*] in_cfg[*] in_last[*] in_data[*] in_addr[*]}]
set_input_delay {*}$outside -max 445 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 445 [get_ports {in_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready[*]}]

# EAST BUS
set_input_delay {*}$outside -max 355 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set east_outputs [get_ports {out_valid[*] out_data[*] out_addr[*] out_sector[*] out_size[*]}]
set_output_delay {*}$outside -max 355 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# RESET AND SCAN ENABLE
set south_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 445 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# SCAN CHAINS
# The engines' chains reach these pins through the channel without a spine register. Their own
# 700 ps outside the engine covers this 445 ps and about 255 ps of channel wire, with no margin.
set_input_delay {*}$outside -max 445 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
