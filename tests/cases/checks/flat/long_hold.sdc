create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports din]
set_input_delay {*}$outside -min 60 [get_ports din]
set_output_delay {*}$outside -max 500 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
