source $::env(PROJECT_DIR)/flow/lib/vt.tcl

# port budgets count from the tree's mean arrival, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# the top's shift and input-stage paths need more hold buffers than the stock limit of a fifth of the
# cells allows (run 012)
repair_timing_helper -max_buffer_percent 40
limit_slvt 0.25 60

# moving cells to LVT weakens their drive, so slews and loads are repaired again
repair_design_helper
detailed_placement
check_placement -verbose
