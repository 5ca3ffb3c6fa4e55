create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# neighbours are blocks on the same die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk and ring_clk are asynchronous, and every path between them ends in a synchroniser or in a
# loader FIFO word that is read only after its Gray pointer has passed one; one clk period keeps
# successive pointer codes in order
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the same crossings have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# error flags and register reads go back to the ring through synchronisers, and the clk side's
# reset reaches the overflow flag's ring side through a reset synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# both resets assert asynchronously and are released through synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# tile_pwr_ok is synchronised for the power controller, and its direct path into the clamp
# enables closes the clamps within the cycle in which the rail falls (finding R7)
set_max_delay 1000 -ignore_clock_latency -from [get_ports tile_pwr_ok]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports tile_pwr_ok]
# A clock-launched change of rail_fall is only its clear, and every clamp enable is closed after that
# edge (make proof-rail-fall), so no register samples it through the clamps. Its set from tile_pwr_ok,
# its hold paths and the input of u_fall_sync stay timed.
set_false_path -setup -from [get_pins u_power_ctrl/rail_fall*/CLK] -to [get_cells -filter {full_name !~ u_power_ctrl/*} [all_registers]]
# the same holds for the tile scan outputs that leave through the clamps
set_false_path -setup -from [get_pins u_power_ctrl/rail_fall*/CLK] -to [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# raw lanes, west edge
set raw_inputs [get_ports {s_raw_tvalid[*] s_raw_tdata[*] s_raw_tlast[*] s_raw_tuser[*]}]
set_input_delay {*}$outside -max 450 $raw_inputs
set_input_delay {*}$outside -min 0 $raw_inputs
set_output_delay {*}$outside -max 450 [get_ports {s_raw_tready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {s_raw_tready[*]}]

# rgb blocks, east edge
set_input_delay {*}$outside -max 500 [get_ports m_rgb_tready]
set_input_delay {*}$outside -min 0 [get_ports m_rgb_tready]
set rgb_outputs [get_ports {m_rgb_tvalid m_rgb_tdata[*] m_rgb_tid[*] m_rgb_tlast m_rgb_tuser}]
set_output_delay {*}$outside -max 500 $rgb_outputs
set_output_delay {*}$outside -min 0 $rgb_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# rail request and interrupt
set_output_delay {*}$outside -max 500 [get_ports {tile_pwr_req irq}]
set_output_delay {*}$outside -min 0 [get_ports {tile_pwr_req irq}]

# scan: inputs get half the period outside, outputs 30%, because the tile chains' outputs come through
# a tile and a clamp first; chain 19 shifts on ring_clk
set clk_chains {}
for {set chain 0} {$chain < 19} {incr chain} { lappend clk_chains $chain }
set clk_scan_inputs [get_ports [concat scan_en scan_mode [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max [expr {0.3 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max [expr {0.3 * $ring_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]
