create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the view is written with the data input driven and the clock ideal, as the flow writes it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports d]
set_load 4 [get_ports q]
set_input_delay -clock clk -max 450 [get_ports d]
set_input_delay -clock clk -min 0 [get_ports d]
set_output_delay -clock clk -max 500 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
