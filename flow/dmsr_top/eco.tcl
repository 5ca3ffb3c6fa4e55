# The top's shift and input-stage paths need more hold buffers than the stock limit of a fifth of the
# cells allows (run 012). The ECO judges the nets that it reroutes by estimate and the others by the
# routed SPEF, read for each corner, while sign-off extracts each corner from the routed result. The
# registers behind the tiles keep 20 ps more hold margin (flow.sdc). In runs 022 and 023 the
# round buffered the routed clock wires over 100 um as well, and the clock nets that it changed, timed
# by estimate, moved clock arrivals by tens of picoseconds: run 023's worst hold miss at sign-off
# (-19.2 ps at FF, where the round's estimate had +20.0 ps) ran between two loader FIFO words whose
# clocks passed through the round's new clock buffers. The clock stage now buffers the long clock wires
# (clock.tcl), so this round edits no clock net and keeps 12 ps of setup and 10 ps of hold in hand; a
# 20 ps hold margin put in 5,765 buffers in run 023, so that every net was routed again.
# gate cloning and pin swapping would put clamp inputs onto the kept tile output nets (ODB-0373), as
# in clock.tcl
# Taking out a buffer on the routed top stopped the repair with GRT-0703 (run 020), so no buffer is
# removed.
set repair_arguments {-setup_margin 12 -hold_margin 10 -max_buffer_percent 40 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
# The routed top of run 019 kept 42 slews, on nets that the routes made longer than the estimates.
set repair_design_first 1
# Clock wires are buffered in the clock stage (clock.tcl), so clock_wire_limit stays unset here.
# The nets of edited cells are routed again and the rest keep their wires. Routing every net afresh
# takes as long as the flow's own route (run 019: 7,221 s), so it is kept for edits of more than
# 4,000 cells; run 018's incremental route stalled at 727 markers after 3,094 edits.
set ::env(ECO_REROUTE) changed
# Run 024's first round stopped in detailed routing with DRT-1231 on a scan enable pin beside a new
# hold buffer, and its second attempt stayed at 570 markers; the nets of the cells beside each edit
# are routed again with the edited ones.
set reroute_neighbours 0.05
set reroute_all_above 4000
# the incremental route crosses the tiles on M7, as the flow's route does (layers.tcl)
source $::env(PROJECT_DIR)/flow/dmsr_top/layers.tcl
wrap_global_route
source $::env(PROJECT_DIR)/flow/lib/eco.tcl
