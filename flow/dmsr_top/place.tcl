source $::env(PROJECT_DIR)/flow/lib/checks.tcl
source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# The top's flops lie in three long strips, so each chain follows one path through them: the north
# margin west to east, the south margin east to west, then the middle channel west to east. A flop
# in a vertical channel joins the nearest strip. Hooks run inside a procedure, so the procedure
# below reads its settings from the global namespace.
set block [ord::get_db_block]
set ::die_width [[$block getDieArea] xMax]
set north_row [[$block findInst u_tile_0] getBBox]
set south_row [[$block findInst u_tile_4] getBBox]
set ::strips [list \
    north [expr {([$north_row yMax] + [[$block getDieArea] yMax]) / 2}] \
    south [expr {[$south_row yMin] / 2}] \
    middle [expr {([$south_row yMax] + [$north_row yMin]) / 2}]]

proc path_position {inst} {
    lassign [$inst getLocation] x y
    set nearest {}
    foreach {strip centre} $::strips {
        if {$nearest eq {} || abs($y - $centre) < $best} {
            set nearest $strip
            set best [expr {abs($y - $centre)}]
        }
    }
    switch $nearest {
        north { return [list $x $y $inst] }
        south { return [list [expr {2 * $::die_width - $x}] $y $inst] }
        middle { return [list [expr {2 * $::die_width + $x}] $y $inst] }
    }
}

# three clk chains of equal length, and one ring_clk chain
set stripe [ord::microns_to_dbu 4]
set flops [scan_order [lmap inst [scan_flops clk] { path_position $inst }] $stripe]
set third [expr {([llength $flops] + 2) / 3}]
for {set chain 0} {$chain < 3} {incr chain} {
    set part [lrange $flops [expr {$chain * $third}] [expr {($chain + 1) * $third - 1}]]
    scan_stitch "scan_in\[[expr {16 + $chain}]\]" "scan_out\[[expr {16 + $chain}]\]" $part
}
scan_stitch {scan_in[19]} {scan_out[19]} [scan_order [lmap inst [scan_flops ring_clk] { path_position $inst }] $stripe]

check_constraints {rst_n ring_rst_n tile_pwr_ok}
check_macros

# cells sit on rows only after detailed placement, so the grid is checked without them here; the
# supplies come from bumps, not from pins
check_supplies {VDD VDD_TILE VSS} -floorplanning -dont_require_terminals
