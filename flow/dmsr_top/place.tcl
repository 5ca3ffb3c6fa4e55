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

# A register that drives an input of one tile, directly or through a few buffers and inverters, goes
# beside that input's pin with them: the placer keeps a vector's bits together, and run 018 missed setup by 110.5 ps from
# u_power_ctrl/tile_rst_n[7], near the middle of the die, into the rst_n pin of tile 7. The register's
# own input then has the long wire, with a whole cycle and no tile budget on it.
proc beside_pin {inst iterm} {
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "place: no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
    set gap [ord::microns_to_dbu 2]
    set moves [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    lindex [lsort -integer -stride 2 -index 0 $moves] 1
}

proc pin_driver {net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return $driver }
    }
    return NULL
}

set far [ord::microns_to_dbu 60]
set moved 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dmsr_tile"} continue
    foreach iterm [$tile getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set cells {}
        set driver [pin_driver [$iterm getNet]]
        while {$driver ne "NULL" && [llength $cells] < 6} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            lappend cells $cell
            if {[string match SDFH* $master] || [string match DFF* $master]} break
            if {![regexp {^(BUF|INV)} $master]} { set cells {}; break }
            set driver [pin_driver [[$cell findITerm A] getNet]]
        }
        set flop [lindex $cells end]
        if {$flop eq "" || ![regexp {^(SDFH|DFF)} [[$flop getMaster] getName]]} continue
        # a register whose output reaches more than one tile stays where the placer put it
        set tiles {}
        foreach cell $cells {
            foreach load [[[lindex [lmap out [$cell getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet] getITerms] {
                if {[[[$load getInst] getMaster] getName] eq "dmsr_tile"} { dict set tiles [[$load getInst] getName] 1 }
            }
        }
        if {[dict size $tiles] != 1} continue
        lassign [beside_pin $tile $iterm] x y
        lassign [$flop getLocation] fx fy
        if {abs($fx - $x) + abs($fy - $y) < $far} continue
        foreach cell $cells {
            $cell setLocation $x $y
        }
        puts "place: [$flop getName] moved beside [$tile getName]/[[$iterm getMTerm] getName],\
            [format %.1f [expr {(abs($fx - $x) + abs($fy - $y)) / double([ord::microns_to_dbu 1])}]] um"
        incr moved
    }
}
puts "place: $moved registers moved beside the tile inputs that they drive"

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
