set failures 0

# FLOORPLAN_LISTED names items whose miss stands in signoff/pending: such a miss is printed but not
# counted, and a listed item that passes or is never judged fails, so that the listing is removed
set listed [expr {[info exists ::env(FLOORPLAN_LISTED)] ? $::env(FLOORPLAN_LISTED) : {}}]
set missed {}
proc result {name passed figure} {
    if {!$passed && $name in $::listed} {
        puts [format "%-4s %-22s %s (listed in signoff/pending)" miss $name $figure]
        lappend ::missed $name
        return
    }
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $figure]
    if {!$passed} { incr ::failures }
}

proc finish {} {
    foreach name $::listed {
        if {$name ni $::missed} {
            puts [format "%-4s %-22s %s" FAIL $name "listed as a miss, but it was not missed"]
            incr ::failures
        }
    }
    if {$::failures} {
        puts "check_floorplan: $::failures failed"
        exit 1
    }
    set scope [expr {[info exists ::env(FLOORPLAN_OUTLINE_ONLY)] ? " (utilisation and aspect only)" : ""}]
    set misses [expr {[llength $::missed] ? ", listed misses: [join $::missed {, }]" : ""}]
    puts "check_floorplan: all passed$scope$misses"
    exit 0
}

# flow settings
set settings {}
set channel [open flow/dmsr_tile/config.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^export (\w+) = ?(.*)$} $line -> name value]} {
        result settings 0 "unparsed line in config.mk: $line"
        finish
    }
    dict set settings $name $value
}
close $channel
proc setting {name} {
    if {![dict exists $::settings $name]} {
        result settings 0 "config.mk sets no $name"
        finish
    }
    dict get $::settings $name
}

# database
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
} elseif {[file exists build/dmsr_tile/final.odb]} {
    set database build/dmsr_tile/final.odb
} else {
    set database build/dmsr_tile/placed.odb
}
if {![file exists $database]} {
    result database 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]
puts "database $database"

# stage, from what the database holds
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set unplaced 0
set tree 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    # clock tree buffers, as the tree builder names them
    if {[string match clkbuf_* [$inst getName]]} { incr tree }
}
# cells count once detailed placement has made them legal; before that the placement blockages hold
# the halo for the placer
set legal [expr {![catch {tee -quiet -variable placement_report {check_placement}}] && [string trim $placement_report] eq ""}]
set stage [expr {$routed ? "routed" : $unplaced ? "unplaced" : $tree ? "clock tree" : $legal ? "placed" : "global placement"}]

proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# utilisation: cells, taps and macros over the core
set area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} { incr placed_cells }
}
set utilisation [expr {100.0 * $area / ($core_width * $core_height)}]
set core_area [expr {$core_width * $core_height}]
set figure [format "%.2f%% of %.0f um2 (%d cells and taps" $utilisation $core_area $placed_cells]
# Before routing the tile is held to a band from which it ends routed within 53 +/- 0.5, by the cell
# area in um2 that run 032's tile gained from that stage to routing: it read 51.25% after global
# placement and after detailed placement, 53.05% with its clock tree and 53.12% routed (53.13% after
# its ECO).
# That tile repaired hold to a 10 ps margin (HOLD_SLACK_MARGIN). Hold buffers come with the clock
# tree, so another margin needs figures of its own, since run 027's 20 ps grew 1.31 points more from
# the same placement.
set growth {"global placement" 320.9 placed 320.2 "clock tree" 12.4}
if {$stage eq "routed"} {
    result utilisation [expr {abs($utilisation - 53.0) <= 0.5}] "$figure, routed, target 53 +/- 0.5)"
} elseif {[dict exists $growth $stage]} {
    set points [expr {100.0 * [dict get $growth $stage] / $core_area}]
    set low [expr {52.5 - $points}]
    set high [expr {53.5 - $points}]
    result utilisation [expr {$utilisation >= $low && $utilisation <= $high}] [format \
        "%s, %s, band %.2f to %.2f from run 032's growth of +%.2f to 53 +/- 0.5 routed at 10 ps hold margin)" \
        $figure $stage $low $high $points]
} else {
    result utilisation 0 "$figure, $unplaced instances unplaced, so no band applies)"
}

# outline: the die, long side east-west
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f:1 (1.6 +/- 0.016), die %.3f x %.3f um, long side east-west" $aspect $die_width $die_height]

# the self-test judges the outline alone, on databases without the tile's macros, pins and chains
if {[info exists ::env(FLOORPLAN_OUTLINE_ONLY)]} finish

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc macro {pattern} {
    set found [lsearch -all -inline -glob [lmap inst $::macros { $inst getName }] $pattern]
    lsort -dictionary $found
}
set line_buffer [macro *line_buffer*]
set weights [macro *weight*]
set feature_buffer [macro *feature_buffer*]
if {[llength $macros] != 5 || [llength $line_buffer] != 1 || [llength $weights] != 3 || [llength $feature_buffer] != 1} {
    result macros 0 "expected the line buffer, three weight macros and the feature buffer, found [llength $macros] macros"
    finish
}
set expected [list $line_buffer MY west top [lindex $weights 0] MY west below \
                   [lindex $weights 1] R0 inner top [lindex $weights 2] R0 inner below \
                   $feature_buffer R0 inner top]
set above {}
foreach {name orientation column stack} $expected {
    set inst [$block findInst $name]
    lassign [macro_box $inst] x0 y0 x1 y1
    set problems {}
    if {[$inst getOrient] ne $orientation} { lappend problems "orientation [$inst getOrient], not $orientation" }
    if {![$inst isFixed]} { lappend problems "not fixed" }
    if {$column eq "west" && abs($x0 - $core_lx) > 0.001} { lappend problems "not flush with the west edge" }
    if {$stack eq "top" && abs($y1 - $core_uy) > 0.001} { lappend problems "not flush with the north edge" }
    if {$stack eq "below" && abs($above - $y1 - 2.16) > 0.001} { lappend problems "not 2.16 um below the macro above" }
    set above $y0
    result "macro [string range [regsub -all {\\} $name {}] 0 21]" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : [format "%s at %.2f %.2f" $orientation $x0 $y0]}]
}
set gaps [list [expr {[lindex [macro_box [$block findInst [lindex $weights 1]]] 0] - [lindex [macro_box [$block findInst $line_buffer]] 2]}] \
              [expr {[lindex [macro_box [$block findInst $feature_buffer]] 0] - [lindex [macro_box [$block findInst [lindex $weights 1]]] 2]}] \
              [expr {$core_ux - [lindex [macro_box [$block findInst $feature_buffer]] 2]}]]
result "column gaps" [expr {[tcl::mathfunc::min {*}$gaps] >= 18.0}] \
    [format "%.2f, %.2f and %.2f um east of the three columns (at least 18 for rows of 14 um)" {*}$gaps]
set strip [expr {[lindex [macro_box [$block findInst [lindex $weights 0]]] 1] - $core_ly}]
result "south strip" [expr {$strip >= 10.0}] [format "%.2f um below the macro columns (at least 10)" $strip]

# keep-outs: the flow's halo, no cell inside it, and no row narrower than 14 um
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
set uncovered 0
foreach macro $macros {
    lassign [macro_box $macro] x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= max($x0 - $halo_x, $core_lx) + 0.001 && [um [$box yMin]] <= max($y0 - $halo_y, $core_ly) + 0.001 &&
            [um [$box xMax]] >= min($x1 + $halo_x, $core_ux) - 0.001 && [um [$box yMax]] >= min($y1 + $halo_y, $core_uy) - 0.001} {
            set covered 1
        }
    }
    if {!$covered} { incr uncovered }
}
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            lassign [macro_box $macro] x0 y0 x1 y1
            if {[um [$box xMax]] > $x0 - $halo_x && [um [$box xMin]] < $x1 + $halo_x &&
                [um [$box yMax]] > $y0 - $halo_y && [um [$box yMin]] < $y1 + $halo_y} {
                incr intruders
            }
        }
    }
}
result "macro halo" [expr {$halo_x >= 2 && $halo_y >= 2 && $uncovered == 0 && $intruders == 0}] \
    "$halo_x x $halo_y um, $uncovered macros without a blockage over the halo, [expr {$legal ? "$intruders cells inside" : "cells not yet legal"}]"
set narrowest 1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    set narrowest [expr {min($narrowest, [um [$box xMax]] - [um [$box xMin]])}]
}
result "row width" [expr {$narrowest >= 14.0}] [format "narrowest row %.2f um (at least 14)" $narrowest]

# pin sides
proc pins {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}
proc pin_box {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set west_top [lindex [macro_box [$block findInst [lindex $weights 0]]] 1]
set north_low [lindex [macro_box [$block findInst $line_buffer]] 2]
set north_high [lindex [macro_box [$block findInst [lindex $weights 1]]] 0]
set groups [list \
    "raw lane" {s_raw_*} {expr {$x0 <= $die_lx && $y1 <= $west_top}} "west edge below the macros" \
    "block" {m_blk_*} {expr {$x1 >= $die_ux && $y0 >= $core_uy - 20}} "north end of the east edge" \
    "configuration" {cfg_*} {expr {$y1 >= $die_uy && $x0 >= $north_low && $x1 <= $north_high}} "north edge between the columns" \
    "reset" {rst_n} {expr {$y1 >= $die_uy && $x0 >= $north_low && $x1 <= $north_high}} "north edge between the columns" \
    "scan" {scan_*} {expr {$y1 >= $die_uy && $x0 >= $north_low && $x1 <= $north_high}} "north edge between the columns" \
    "clock" {clk} {expr {$y0 <= $die_ly && abs(($x0 + $x1) / 2 - ($die_lx + $die_ux) / 2) <= 2}} "middle of the south edge"]
foreach {name pattern rule where} $groups {
    set found [pins $pattern]
    set wrong {}
    foreach bterm $found {
        if {![llength [$bterm getBPins]]} {
            lappend wrong [$bterm getName]
            continue
        }
        lassign [pin_box $bterm] x0 y0 x1 y1
        if {![eval $rule]} { lappend wrong [$bterm getName] }
    }
    result "pins $name" [expr {[llength $found] && ![llength $wrong]}] \
        "[llength $found] on the $where[expr {[llength $wrong] ? ", misplaced [lrange $wrong 0 3]" : ""}]"
}

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict incr layers [$layer getName] }
    }
}
set above_top [lsearch -all -inline -regexp [dict keys $layers] {^M([7-9])$}]
result "routing layers" [expr {$top_layer eq "M6" && [setting MIN_ROUTING_LAYER] eq "M2" && ![llength $above_top]}] \
    "M2 to $top_layer set[expr {$routed ? ", wires on [lsort [dict keys $layers]]" : ", no wires yet"}]"
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$name missing"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
result "supply pins" [expr {$supply_layers eq "M6"}] "VDD and VSS pins on $supply_layers"

# scan: every flop on one of the two chains, which run from scan_in to scan_out
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr flops }
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} { incr plain }
}
# the next flop or port of a chain, through buffers, inverters and delay cells added by repair
proc chain_next {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[chain_next [$output getNet]] }
            }
        }
    }
    return $found
}

set chained 0
foreach chain {0 1} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end "no end"
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        if {$length > 100000} break
        set net [[$object findITerm QN] getNet]
    }
    result "scan chain $chain" [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "$length flops, ends at $end"
    incr chained $length
}
result "scan coverage" [expr {$chained == $flops && $plain == 0}] "$chained of $flops scan flops chained, $plain flops without scan"

finish
