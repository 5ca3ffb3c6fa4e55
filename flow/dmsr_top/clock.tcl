source $::env(PROJECT_DIR)/flow/lib/vt.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# tile clock pins
# Each tile's registers are clocked its own insertion after its pin, so a delay buffer goes ahead of
# the pin while that brings the tile's registers nearer the top's at both corners. The derates are
# lifted meanwhile, so that with both corners loaded the late arrival is the slow corner's and the
# early one the fast corner's, each at its nominal delay.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
proc tile_insertion {libraries} {
    set path [lsearch -inline -glob $libraries */dmsr_tile_*.lib]
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach type {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $type]
        if {![regexp $pattern $text -> value($type)]} { error "$path gives no $type clock tree path" }
    }
    set scale [expr {[regexp {time_unit\s*:\s*"?1ns} $text] ? 1000.0 : 1.0}]
    expr {($value(min) + $value(max)) / 2.0 * $scale}
}

proc top_clock_means {} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[get_property [$pin instance] ref_name] eq "dmsr_tile"} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

proc driving_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Register leaves
# The tree builder's last taps stand where the tiles leave room, mostly in the middle channel, and
# leaves far up the vertical channels hang on them through long buffered wires: run 019 clocked the
# merge registers in the channel between tiles 1 and 2 up to 125 ps after the mean, which took up to
# ten hold buffers behind each clamp there. A group of leaves on one net that comes more than 30 ps
# late gets a tap of its own at its centre, fed from whichever of the nearest tree nodes brings it
# nearest the mean; a group more than 30 ps early gets one more buffer ahead of it.
proc leaf_groups {} {
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq "dmsr_tile"} continue
        dict lappend sinks [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set block [ord::get_db_block]
    set groups [dict create]
    dict for {name pins} $sinks {
        set driver [driving_iterm [$block findNet $name]]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        set feed [[$leaf findITerm A] getNet]
        if {$feed eq "NULL"} continue
        dict lappend groups [$feed getName] [list $leaf $pins]
    }
    return $groups
}

proc group_offset {leaves means} {
    lassign $means slow_top fast_top
    set slow 0.0
    set fast 0.0
    set count 0
    foreach leaf $leaves {
        foreach pin [lindex $leaf 1] {
            set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
            set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
            incr count
        }
    }
    list [expr {$slow / $count - $slow_top}] [expr {$fast / $count - $fast_top}]
}

# the leaf nearest the group's centre, since the centre itself can lie over a tile
proc leaf_centre {leaves} {
    set x 0
    set y 0
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        incr x $leaf_x
        incr y $leaf_y
    }
    set x [expr {$x / [llength $leaves]}]
    set y [expr {$y / [llength $leaves]}]
    set best {}
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $leaf_x $leaf_y] }
    }
    lrange $best 1 2
}

# buffers that a move left without loads, up to the first one still in use
proc remove_unloaded {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driving_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set upstream [[$inst findITerm A] getNet]
        puts "clock balance: [$inst getName] removed"
        delete_instance [get_cells [$inst getName]]
        delete_net [get_nets [$net getName]]
        set net $upstream
    }
}

proc balance_leaves {window candidates} {
    set block [ord::get_db_block]
    set means [top_clock_means]
    set names [lmap inst [$block getInsts] {$inst getName}]
    set tap_master [[$block findInst [lindex [lsearch -all -inline -glob $names clkbuf_*__f_clk_regs] 0]] getMaster]
    set index 0
    foreach name [lsearch -all -inline -glob $names clock_tap_*] {
        set index [expr {max($index, [string range $name 10 end] + 1)}]
    }
    set changed 0
    dict for {feed leaves} [leaf_groups] {
        set feed_net [$block findNet $feed]
        if {$feed_net eq "NULL"} continue
        set feed_driver [driving_iterm $feed_net]
        if {$feed_driver eq "NULL"} continue
        lassign [group_offset $leaves $means] slow fast
        lassign [leaf_centre $leaves] x y

        if {$slow < -$window && $fast < -$window} {
            set pins [lmap leaf $leaves {sta::find_pin [[[lindex $leaf 0] findITerm A] getName]}]
            insert_buffer -buffer_cell [[[$feed_driver getInst] getMaster] getName] -load_pins $pins \
                -buffer_name clock_delay -net_name clock_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            estimate_parasitics -placement
            lassign [group_offset $leaves $means] after_slow after_fast
            puts [format "clock balance: %d leaves on %s, %.1f and %.1f ps off the mean at the slow and fast corners, now %.1f and %.1f ps behind one more buffer" \
                [llength $leaves] $feed $slow $fast $after_slow $after_fast]
            incr changed
            continue
        }
        if {$slow < $window && $fast < $window} continue

        # nodes of the register tree above the group, nearest first
        set feed_arrival [get_property [sta::find_pin [$feed_driver getName]] arrival_max_rise]
        set sources {}
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf_[0-9]+_.*_clk_regs|clock_tap_[0-9]+)$} [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL" || [$output getNet] eq $feed_net} continue
            if {[get_property [sta::find_pin [$output getName]] arrival_max_rise] > $feed_arrival - 20.0} continue
            lassign [$inst getLocation] node_x node_y
            lappend sources [list [expr {abs($node_x - $x) + abs($node_y - $y)}] [$output getNet]]
        }
        set sources [lrange [lsort -integer -index 0 $sources] 0 [expr {$candidates - 1}]]

        set name clock_tap_$index
        incr index
        set tap [odb::dbInst_create $block $tap_master $name]
        if {$tap eq "NULL"} { error "clock balance: cannot create $name" }
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$tap findITerm Y] connect $net
        foreach leaf $leaves {
            set input [[lindex $leaf 0] findITerm A]
            $input disconnect
            $input connect $net
        }
        set best [list [expr {max(abs($slow), abs($fast))}] ""]
        set input [$tap findITerm A]
        foreach source $sources {
            $input connect [lindex $source 1]
            estimate_parasitics -placement
            lassign [group_offset $leaves $means] trial_slow trial_fast
            set worst [expr {max(abs($trial_slow), abs($trial_fast))}]
            if {$worst < [lindex $best 0]} { set best [list $worst [lindex $source 1] $trial_slow $trial_fast] }
            $input disconnect
        }
        lassign $best worst source after_slow after_fast
        if {$source eq ""} {
            foreach leaf $leaves {
                set leaf_input [[lindex $leaf 0] findITerm A]
                $leaf_input disconnect
                $leaf_input connect $feed_net
            }
            delete_instance [get_cells $name]
            delete_net [get_nets $name]
            estimate_parasitics -placement
            puts [format "clock balance: %d leaves on %s stay %.1f and %.1f ps off the mean" [llength $leaves] $feed $slow $fast]
            continue
        }
        $input connect $source
        puts [format "clock balance: %d leaves on %s, %.1f and %.1f ps off the mean at the slow and fast corners, now %.1f and %.1f ps on %s from %s" \
            [llength $leaves] $feed $slow $fast $after_slow $after_fast $name [$source getName]]
        remove_unloaded $feed
        estimate_parasitics -placement
        incr changed
    }
    return $changed
}

# Long clock wires
# The tree builder leaves clock nets of up to 177 um between buffers. Routed, those of 81 to 97 um
# gave up to 82.4 ps of slew at register clock pins at TT against sign-off's 60 ps (run 023), and the
# ECO that buffered them on the routed top judged the new clock buffers by estimate and broke hold and
# port skew (finding C12). They are buffered here instead, ahead of the balancing below, so that the
# balancing, the hold repair and the routing all see the tree that sign-off times, and no ECO edits a
# clock net (finding C10). The nets of run 023's slews were routed about a fifth longer than their
# estimates, so the limit stands at 50 um.
repair_clock_nets -max_wire_length 50
detailed_placement
estimate_parasitics -placement

set start [clock seconds]
for {set round 0} {$round < 3} {incr round} {
    set changed [balance_leaves 30.0 4]
    puts "clock balance: round $round, $changed groups moved, [expr {[clock seconds] - $start}] s"
    if {!$changed} break
}

set slow_inside [tile_insertion $::env(SLOW_LIB_FILES)]
set fast_inside [tile_insertion $::env(FAST_LIB_FILES)]
set tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dmsr_tile"} { lappend tile_pins [$inst findITerm clk] }
}
set step {30.0 16.0}
for {set round 0} {$round < 12} {incr round} {
    lassign [top_clock_means] slow_top fast_top
    set inserted 0
    foreach iterm $tile_pins {
        set pin [sta::find_pin [$iterm getName]]
        set slow [expr {$slow_top - [get_property $pin arrival_max_rise] - $slow_inside}]
        set fast [expr {$fast_top - [get_property $pin arrival_min_rise] - $fast_inside}]
        set name [$iterm getName]
        if {[info exists previous($name)]} {
            lassign $previous($name) slow_before fast_before
            set step [list [expr {$slow_before - $slow}] [expr {$fast_before - $fast}]]
        }
        set previous($name) [list $slow $fast]
        puts [format "tile %s early by %.1f ps at the slow corner and %.1f ps at the fast corner" $name $slow $fast]
        lassign $step slow_step fast_step
        if {max(abs($slow - $slow_step), abs($fast - $fast_step)) >= max(abs($slow), abs($fast))} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} { lassign [[$driver getInst] getLocation] x y }
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name tile_clock_delay \
            -net_name tile_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
}

# Port registers
# Sign-off holds each register on a clk port path within 50 ps of the mean clock arrival at every
# corner; run 018's tree put u_power_ctrl/request 92.5 ps off and 17 of 338 over. A register more
# than 25 ps off at either corner moves: an early one gets a delay buffer at its clock pin, a late one
# takes its clock from the net ahead of its leaf buffer or leaf inverter pair, each while that brings
# it nearer the mean. A clock gate's output is never passed, so a gated register stays gated.
proc sequential {inst} {
    regexp {^(SDFH|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# registers reached from the ports through combinational cells, by the netlist
proc port_register_pins {} {
    set block [ord::get_db_block]
    set skipped {clk ring_clk rst_n ring_rst_n tile_pwr_ok}
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in $skipped || [string match scan_* $name] || [string match ring_* $name] || $net eq "NULL"} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list $net]
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[sequential $inst]} {
                    if {[string match ICG* [[$inst getMaster] getName]]} continue
                    dict set found [$inst getName] [sta::find_pin [[$inst findITerm CLK] getName]]
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $output || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
                    if {[$other getSigType] ni {SIGNAL CLOCK}} continue
                    lappend nets [$other getNet]
                }
            }
        }
    }
    dict values $found
}

# the means move little with a few hundred registers, so they are taken once
proc off_mean {pin} {
    lassign $::port_means slow_top fast_top
    list [expr {[get_property $pin arrival_max_rise] - $slow_top}] [expr {[get_property $pin arrival_min_rise] - $fast_top}]
}

# the net one buffer, or two inverters, nearer the root; none past a clock gate or a port
proc earlier_net {net} {
    set driver [driving_iterm $net]
    if {$driver eq "NULL"} { return NULL }
    set master [[[$driver getInst] getMaster] getName]
    set input [[[$driver getInst] findITerm A] getNet]
    if {[regexp {^(BUF|CLKBUF)} $master]} { return $input }
    if {![regexp {^(INV|CKINV)} $master] || $input eq "NULL"} { return NULL }
    set second [driving_iterm $input]
    if {$second eq "NULL" || ![regexp {^(INV|CKINV)} [[[$second getInst] getMaster] getName]]} { return NULL }
    [[$second getInst] findITerm A] getNet
}

set window 25.0
# A move nearer the root also puts the pin on a longer wire: run 019's u_power_ctrl/request reached
# 163.5 ps of clock slew at sign-off against 60 ps, so a move that leaves more than 45 ps is undone.
set clock_slew 45.0
set moved 0
set delayed 0
set ::move_late_registers 0
set ::port_means [top_clock_means]
set start [clock seconds]
set port_pins [port_register_pins]
puts "port registers: [llength $port_pins] on clk port paths"

# rounds over all of them at once, because each estimate of the wires takes seconds
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 0} {$round < 4} {incr round} {
    set undo {}
    set changed 0
    foreach pin $port_pins {
        lassign [off_mean $pin] slow fast
        set worst [expr {max(abs($slow), abs($fast))}]
        if {$worst <= $window} continue
        set iterm [sta::sta_to_db_pin $pin]
        # No move stood in run 023 (each was undone) and none was needed in run 024's first clock
        # stage; in its second, a move between the long-wire repair's nets stopped the stage with
        # EST-0104. A late register is therefore only reported below.
        if {$slow > 0 && $fast > 0 && $::move_late_registers} {
            set net [$iterm getNet]
            set earlier [earlier_net $net]
            if {$earlier eq "NULL"} continue
            $iterm disconnect
            $iterm connect $earlier
            lappend undo $pin $iterm $net $worst
            incr changed
        } elseif {$slow < 0 && $fast < 0} {
            lassign [[$iterm getInst] getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name port_clock_delay \
                -net_name port_clock_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr delayed
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    set reverted 0
    foreach {pin iterm net worst} $undo {
        lassign [off_mean $pin] slow fast
        if {max(abs($slow), abs($fast)) < $worst && [get_property $pin slew_max] <= $clock_slew} {
            incr moved
            continue
        }
        $iterm disconnect
        $iterm connect $net
        incr reverted
    }
    if {$reverted} { estimate_parasitics -placement }
    puts "port registers: round $round, $changed changed, $reverted moves undone, [expr {[clock seconds] - $start}] s"
}
set left 0
foreach pin $port_pins {
    lassign [off_mean $pin] slow fast
    if {max(abs($slow), abs($fast)) <= $window} continue
    incr left
    puts [format "port register %s still %.1f ps (slow) and %.1f ps (fast) from the mean" [get_full_name [$pin instance]] $slow $fast]
}
puts "port registers: $moved clock pins moved nearer the root, $delayed delay buffers, $left outside $window ps"

# port budgets count from the tree's mean arrival, so the constraints, derates included, are read
# again once the tree is complete
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# clamps beside their tile pins
# A tile output net may carry no buffer, so its clamp goes right outside the tile at the pin. The
# placer had pulled the cfg_err clamps of tiles 3 and 7 towards their stations, which left up to
# 704 ps of slew on those nets after the tree (run 019).
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 1]
set near [ord::microns_to_dbu 5]
set moved_clamps 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dmsr_tile"} continue
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set moves [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] px py
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set clamp [$load getInst]
            lassign [$clamp getLocation] cx cy
            if {abs($cx - $px) + abs($cy - $py) <= $near} continue
            $clamp setLocation $px $py
            incr moved_clamps
        }
    }
}
puts "isolation: $moved_clamps clamps moved beside their tile pins"
estimate_parasitics -placement

# the top's shift and input-stage paths need more hold buffers than the stock limit of a fifth of the
# cells allows (run 012)
# Repair that reconnects a clamp's input (gate cloning, pin swapping) lands on a tile output net,
# which scan.tcl keeps from repair, and stops the stage with ODB-0373, so both moves are left out.
# The clamps themselves stay open to repair: kept as well, they stopped it with RSZ-3006 once
# they stood at their tile pins and the repair wanted a buffer on their enable nets (run 019).
set clamps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dmsr_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { incr clamps }
        }
    }
}
if {$clamps != 8 * 131} { error "isolation: expected [expr {8 * 131}] clamps behind the tile outputs, found $clamps" }
repair_timing_helper -max_buffer_percent 40 -skip_gate_cloning -skip_pin_swap
limit_slvt 0.25 60

# moving cells to LVT weakens their drive, so slews and loads are repaired again
# The routes came out longer than the estimates and left 42 slews at sign-off (run 019), so this
# repair works to four fifths of the limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
unset ::env(SLEW_MARGIN) ::env(CAP_MARGIN)

# The tree builder clones the tile clock gate after detail_place.tcl has built the scan_mode tree, and
# the clones' SE pins hang on that tree's leaves across the die (run 018: 49 slews, worst 1.018 ns).
# scan_mode is freed for a second repair, because the resizer passes over constant nets.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose
