# Second repair round of the top, on the routed database and SPEF that the first round (eco.tcl)
# wrote; it runs as the flow variant eco2, and its results are the top's final files.
#
# The first round judges its edits on the flow's estimates of the nets that it reroutes. In run 020
# its routed result missed hold by up to 104.2 ps at FF where the estimate had met it, because
# fourteen clock nets between the middle channel and the north and south margins were routed around
# the tiles through the vertical channels on M4 to M6: up to 275 um of wire for 131 um between the
# pins, and up to 146 ps of wire delay at SS against about 28 ps estimated. Since then every global
# route of the top crosses the tiles on M7 (layers.tcl), this round's too.
#
# This round routes afresh every clock net whose routed wire delay to one of its sinks
# exceeds 40 ps at the slow corner (fourteen in run 020), and then repairs slews, setup and hold as the first round does,
# against the routed parasitics of every net that it leaves alone.

# The untouched nets keep their routed parasitics here, so hold needs only the 5 ps of the first round
# before run 023. A 20 ps margin buffered 5,765 scan and shift-register endpoints in run 023's first
# round, which routed every net again.
set repair_arguments {-setup_margin 12 -hold_margin 5 -max_buffer_percent 40 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
set repair_design_first 1
# Run 023's second round buffered the clock wires over 70 um and, judging them by estimate, left hold
# at -58.3 ps (finding C12); the clock stage buffers them now (clock.tcl), so clock_wire_limit stays
# unset here.
set ::env(ECO_REROUTE) changed
set reroute_all_above 4000

set long_clock_delay 40.0
set crossing_estimate_layer M7

# clock nets with a sink more than the limit (ps) of wire delay behind its driver at the slow corner
proc long_clock_nets {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        set driver_pin [sta::find_pin [$driver getName]]
        if {$driver_pin eq ""} { error "eco: no timing pin for [$driver getName]" }
        set start [get_property $driver_pin arrival_max_rise]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq ""} { error "eco: no timing pin for [$iterm getName]" }
            set worst [expr {max($worst, [get_property $pin arrival_max_rise] - $start)}]
        }
        if {$worst > $limit} {
            lappend found $net
            puts [format "eco: %s has %.1f ps of wire delay at the slow corner" [$net getName] $worst]
        }
    }
    return $found
}

# a net that the global router has not seen is routed by the incremental route, so each long clock
# net passes its pins to a new net of its own and is deleted with its wires
proc route_afresh {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_m7]
    if {$fresh eq "NULL"} { error "eco: cannot create ${name}_m7" }
    $fresh setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    delete_net [get_nets $name]
}

# eco.tcl starts the incremental route once the routed parasitics and the constraints are read; the
# long clock nets are found and handed over at that point, so that the repairs below see them
proc replace_long_clock_nets {} {
    global long_clock_delay crossing_estimate_layer
    set long [long_clock_nets $long_clock_delay]
    puts "eco: [llength $long] clock nets over $long_clock_delay ps of wire delay are routed again"
    foreach net $long {
        route_afresh $net
    }
    set_wire_rc -clock -layer $crossing_estimate_layer
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
    }
    report_eco_timing "after the long clock nets, new wires estimated"
}
source $::env(PROJECT_DIR)/flow/dmsr_top/layers.tcl
wrap_global_route replace_long_clock_nets

source $::env(PROJECT_DIR)/flow/lib/eco.tcl
