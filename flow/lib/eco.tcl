source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc report_eco_timing {label} {
    puts "eco $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    puts "endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] { $iterm getName }]
}

# routed level, with the parasitics that the flow extracted from it
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
set block [ord::get_db_block]

# Fillers come out first, so that new and resized cells find room. Any edit after the estimate below
# and before the repair stops the repair (EST-0104).
remove_fillers

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
# The routed SPEF is read once for each corner. Read once in a session with both corners loaded, it
# left the top's hold at FF some picoseconds better than sign-off's in run 036 (+7.9 ps in the ECO's
# report, -3.7 ps at sign-off). The kit's extraction rules have one corner, so each corner reads the
# same file. read_spef with -name as well leaves the parasitics unused, without a message.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}

# the level's own constraints; port budgets count from the tree's mean arrival, so they follow the wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
report_eco_timing "before repair"

# state before the repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [pin_names $net]
}

# The incremental global route must start before the first edit: it collects the nets that change
# from then on, and routes only those at its end.
global_route -start_incremental

# a level can ask for its long clock wires to be buffered, and for slews and loads to be repaired,
# ahead of timing
if {[info exists clock_wire_limit]} {
    repair_clock_nets -max_wire_length $clock_wire_limit
    report_eco_timing "after clock wire repair"
}
if {[info exists repair_design_first] && $repair_design_first} {
    repair_design
    report_eco_timing "after slew and load repair"
}
repair_timing {*}$repair_arguments -verbose
report_eco_timing "after repair, new wires estimated"

# repair_timing can give up on a few hold endpoints (RSZ-0064) whose clock arrives well after the
# launch, as on ring_clk scan links between gated station branches. Those get a chain of slow buffers
# right at the pin, sized from the slack, for at most three rounds.
set hold_margin [lindex $repair_arguments [expr {[lsearch $repair_arguments -hold_margin] + 1}]]
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend misses [get_full_name $pin] [get_property $path slack]
    }
    if {![llength $misses]} break
    set added 0
    foreach {pin slack} $misses {
        set count [expr {min(8, int(ceil(($hold_margin - $slack) / 12.0)))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
            incr added
        }
    }
    puts "eco: hold round $round, [expr {[llength $misses] / 2}] endpoints left, $added buffers at their pins"
    report_eco_timing "after hold round $round"
}

# legalise only new and resized cells
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        dict set touched $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [dict size $touched] new or resized cells"
if {[dict size $touched]} { detailed_placement }
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, and the detailed router routes them along the
# new guides while it keeps every net that still has wiring (ECO_REROUTE = changed, the default).
# With ECO_REROUTE = all, every signal net loses its wires and the router starts afresh along the
# global router's guides, which the incremental route has brought up to date: on run 018's top the
# routed wires around 3,094 new or resized cells kept the router at 727 markers for 60 passes, after
# a first pass over the whole die, while the flow's own route of the same die had converged.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        dict set touched $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [pin_names $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1 }
    }
    if {!$changed} continue
    lappend rerouted $net
}
puts "eco: [llength $rerouted] nets changed"

# A pin beside a new or resized cell can lose its access points while its net keeps its wires, and the
# detailed router then stops with DRT-1231; routing again after that left run 024's top at 570 markers
# that no later pass touched. A level can ask for the signal nets of every cell within the given
# distance (um) of a new, resized or moved cell to be routed again with them, so that their pins get
# new access points; clock nets keep their wires.
if {[info exists reroute_neighbours]} {
    set reach [ord::microns_to_dbu $reroute_neighbours]
    set bin [ord::microns_to_dbu 5]
    set grid [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
    set listed [dict create]
    foreach net $rerouted { dict set listed [$net getName] 1 }
    set neighbours 0
    set added 0
    foreach name [dict keys $touched] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $grid "$bx,$by"]} continue
                foreach other [dict get $grid "$bx,$by"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                    incr neighbours
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                        if {[dict exists $listed [$net getName]]} continue
                        dict set listed [$net getName] 1
                        lappend rerouted $net
                        incr added
                    }
                }
            }
        }
    }
    puts "eco: $added signal nets of cells within $reroute_neighbours um of the edits are routed again as well"
}
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne "" ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute ni {all changed}} { error "eco: ECO_REROUTE must be all or changed, not $reroute" }
# a level can route every net afresh only once the edits pass a number of cells
if {$reroute eq "changed" && [info exists reroute_all_above] && [dict size $touched] > $reroute_all_above} {
    set reroute all
}
if {$reroute eq "all" && [llength $rerouted]} {
    set rerouted [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net} }]
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets to route again ($reroute)"

# Congestion left here is for the detailed router to clear, as in the flow's own routing stage: a
# trial with 1,441 changed cells on the tile stopped with GRT-0116 otherwise.
global_route -end_incremental -allow_congestion

# The detailed route runs in sessions of its own (flow/lib/eco_route.tcl, driven by
# flow/lib/eco_route.sh), each from the database written here. In run 025 the route stopped with
# DRT-1231, and the router, called again in the same session, did not read the design again (the log
# has no "Reading design" before its second pin access): that retry stalled at 736 markers, as run
# 024's had at 570, while the same edits of run 024 routed to 0 markers in a session that no DRT-1231
# had stopped.
set channel [open $::env(RESULTS_DIR)/6_0_eco_rerouted.txt w]
foreach net $rerouted { puts $channel [$net getName] }
close $channel
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
