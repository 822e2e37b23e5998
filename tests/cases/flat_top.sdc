create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [get_ports {in_valid[*]}]
set_input_delay {*}$outside -min 60 [get_ports {in_valid[*]}]
set_output_delay {*}$outside -max 445 [get_ports {out_valid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid[*]}]
