# Hold repair of the top on the routed result of its ECO (flow/dmsr_top/eco.tcl), against that
# result's own SPEF, read for each corner. The ECO judges the nets that it reroutes by estimate: in run
# 037 it left hold at +10.0 ps at its estimate, and the routed result missed hold at FF by 3.1 ps, at
# sign-off and in flat timing, on u_merge/gen_chain[1].gen_stage.word[22], a merge chain register whose
# path the ECO had routed again. This round routes only the nets of the cells that it adds or resizes
# and of their neighbours, so its estimate rests on routed wires everywhere else. It keeps the ECO's
# 10 ps of hold in hand, repairs setup only below 0 and edits no clock net.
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
