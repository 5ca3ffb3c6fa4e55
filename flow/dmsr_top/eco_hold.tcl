# Hold repair of the top on the routed result of its ECO (flow/dmsr_top/eco.tcl). In run 037 the ECO
# left hold at +10.0 ps at its estimate, and its routed result missed hold at FF by 3.1 ps at sign-off
# and in flat timing, on u_merge/gen_chain[1].gen_stage.word[22], whose clock passes clock_tap_9 and
# clock_tap_25. The flow names each net that insert_buffer makes after its buffer (clock_tap_*,
# tile_clock_delay*, the scan trees), and a SPEF reader takes such a net's nodes (clock_tap_25:8) for
# pins of the buffer (STA-1652), so the routed SPEF left those clock nets without their wires in the
# ECO's session: it put clock_tap_25's stage at 16.8 ps where sign-off reads 38.7 ps, and the path at
# +21.0 ps. This round therefore reads the result with those nets renamed and its SPEF extracted
# again with the new names (flow/lib/names.tcl, run by the make stage before this script), routes
# only the nets of the cells that it adds or resizes and of their neighbours, keeps the ECO's 10 ps of
# hold in hand, repairs setup only below 0, and edits no clock net.
set repair_arguments {-setup_margin 0 -hold_margin 10 -max_buffer_percent 40 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
set ::env(ECO_REROUTE) changed
# as in eco.tcl: the nets of the cells beside each edit are routed again with the edited ones, so
# that their pins get new access points (DRT-1231)
set reroute_neighbours 0.05
set reroute_all_above 4000
# the incremental route crosses the tiles on M7, as the flow's route does (layers.tcl)
source $::env(PROJECT_DIR)/flow/dmsr_top/layers.tcl
wrap_global_route
source $::env(PROJECT_DIR)/flow/lib/eco.tcl
