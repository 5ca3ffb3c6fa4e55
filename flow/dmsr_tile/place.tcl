source $::env(PROJECT_DIR)/flow/lib/checks.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# two chains of equal length along one path of 5 um stripes from west to east
set keyed [lmap inst [scan_flops clk] { list {*}[$inst getLocation] $inst }]
set flops [scan_order $keyed [ord::microns_to_dbu 5]]
set half [expr {[llength $flops] / 2}]
scan_stitch {scan_in[0]} {scan_out[0]} [lrange $flops 0 [expr {$half - 1}]]
scan_stitch {scan_in[1]} {scan_out[1]} [lrange $flops $half end]

check_constraints {}
check_macros

# cells sit on rows only after detailed placement, so the grid is checked without them here
check_supplies {VDD VSS} -floorplanning
