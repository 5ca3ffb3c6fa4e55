set clk_period 1000
set ring_period 10000

# test mode held off as in the functional mode; tile_pwr_ok stays free, so that the flow also repairs
# the direct clamp path
set_case_analysis 0 [get_ports scan_mode]

source flow/dmsr_top/top.sdc

# The tile's timing views carry the tile's derates and give each input check and clocked output as
# tables over the clock and input slews (flow/lib/abstract.tcl, finding C9). On
# run 027's routed top they read setup at SS within -0.0 to +4.9 ps of flat timing with the tile
# netlists (run 029), where the plain views had read up to 52.8 ps better (run 027). The flow therefore
# keeps 10 ps more margin at the tile clock pins than the clock's 30 ps of setup and 10 ps of hold.
# Hold out of the tiles still reads up to 10.6 ps better with the views at FF, at the merge registers
# that capture the tile outputs: the view puts the tile's clock pin load on the top's driver as one
# capacitance, and the wire inside the tile from the clock pin to its first buffer (8.8 ps) comes on
# top of it. The clock pins of those registers therefore keep 20 ps more hold margin than the clock's.
# Sign-off's modes keep the specification's uncertainty. A pin's uncertainty replaces the clock's, so
# every pin below gets both setup and hold.
set_clock_uncertainty -setup 40 [get_pins u_tile_*/clk]
set_clock_uncertainty -hold 20 [get_pins u_tile_*/clk]
set_clock_uncertainty -setup 30 [get_pins u_merge/gen_tile_block*/CLK]
set_clock_uncertainty -hold 30 [get_pins u_merge/gen_tile_block*/CLK]
# The same holds for every other register that a path out of a tile ends at: in run 036, hold at FF
# into the top's copies of tile 2's error outputs read -3.7 ps in sign-off's reports, from the views,
# and -11.1 ps in flat timing (scripts/flat_timing.tcl). Those registers are found from the netlist,
# as the endpoints of the hold paths that start at a tile output, so that the set follows the RTL.
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
set tile_fed [dict create]
foreach path [find_timing_paths -from $tile_outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set cell [get_cells -of_objects $endpoint]
    if {[string match u_tile_* [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set tile_fed [get_full_name $pin] 1
    }
}
if {![dict size $tile_fed]} {
    error "flow.sdc: no register found at the end of a path out of a tile"
}
puts "flow.sdc: [dict size $tile_fed] register clock pins behind the tiles keep 20 ps more hold margin"
set_clock_uncertainty -setup 30 [get_pins [dict keys $tile_fed]]
set_clock_uncertainty -hold 30 [get_pins [dict keys $tile_fed]]

# scan_en is a case-analysis constant in every sign-off mode and changes only between shift and capture,
# which run at 100 MHz; the flow leaves it free so that chain hold gets repaired, and bounds its tree
# across the die, into both clock domains, by one shift period
set_max_delay 10000 -from [get_ports scan_en]

# Repair aims below sign-off's slew limit of 320 ps and caps fanout, because the routed wires load the
# nets more than the placement estimate does (run 007: 199 slew misses, one net of 124 loads).
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
