set clk_period 1000
set ring_period 10000

# test mode held off as in the functional mode; tile_pwr_ok stays free, so that the flow also repairs
# the direct clamp path
set_case_analysis 0 [get_ports scan_mode]

source flow/dmsr_top/top.sdc

# The tile's timing views leave out the derates that the top applies to its own cells, so the top
# timed with them reads setup at the tile inputs up to 47.9 ps better than flat timing with the tile
# netlists (run 020, finding C9; run 023: -12.7 ps against -46.7 ps on the same path into u_tile_4).
# The flow therefore keeps 40 ps more setup margin at the tile clock pins than the clock's 30 ps, so
# that flat timing passes as well; sign-off's modes keep the specification's uncertainty. A pin's
# uncertainty replaces the clock's, so every pin below gets both setup and hold.
# For hold the views read 10 to 15.3 ps better than flat timing, into the tiles (their scan and
# configuration inputs) and out of them (the merge registers that capture the tile outputs): run 024
# met hold at FF by 4.5 ps with the views and missed it flat by 9.7 ps at u_tile_7/scan_in[0], and the
# merge registers behind tile 6 kept 2.7 ps flat. The flow therefore keeps 20 ps more hold margin than
# the clock's 10 ps at the tile clock pins and at the clock pins of those merge registers.
set_clock_uncertainty -setup 70 [get_pins u_tile_*/clk]
set_clock_uncertainty -hold 30 [get_pins u_tile_*/clk]
set_clock_uncertainty -setup 30 [get_pins u_merge/gen_tile_block*/CLK]
set_clock_uncertainty -hold 30 [get_pins u_merge/gen_tile_block*/CLK]

# scan_en is a case-analysis constant in every sign-off mode and changes only between shift and capture,
# which run at 100 MHz; the flow leaves it free so that chain hold gets repaired, and bounds its tree
# across the die, into both clock domains, by one shift period
set_max_delay 10000 -from [get_ports scan_en]

# Repair aims below sign-off's slew limit of 320 ps and caps fanout, because the routed wires load the
# nets more than the placement estimate does (run 007: 199 slew misses, one net of 124 loads).
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
