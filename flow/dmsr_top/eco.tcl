# The top's shift and input-stage paths need more hold buffers than the stock limit of a fifth of the
# cells allows (run 012). On the routed top the misses are met with no further margin.
# gate cloning and pin swapping would put clamp inputs onto the kept tile output nets (ODB-0373), as
# in clock.tcl
set repair_arguments {-setup_margin 0 -hold_margin 0 -max_buffer_percent 40 -skip_gate_cloning -skip_pin_swap}
# The routed top of run 019 kept 42 slews, on nets that the routes made longer than the estimates.
set repair_design_first 1
# Every signal net is routed afresh once the edits pass 1,000 cells (run 018, see flow/lib/eco.tcl),
# since that took as long as the flow's own route (run 019: 7,221 s); fewer edits keep the other wires.
set ::env(ECO_REROUTE) changed
set reroute_all_above 1000
source $::env(PROJECT_DIR)/flow/lib/eco.tcl
