# Detailed route of a level's ECO, one round a session (flow/lib/eco_route.sh). Each round reads the
# database that flow/lib/eco.tcl wrote after the incremental global route, removes the wires of the
# nets that earlier rounds found stranded, and routes. A pin that loses its last access point while
# its net keeps the old wires stops the router with DRT-1231; the round then writes the nets of such
# pins to 6_0_eco_stranded_ROUND.txt and fails, and the next round routes them afresh in a new
# session, with the router reading the whole design again.
source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set round $::env(ECO_ROUTE_ROUND)
if {![string is integer -strict $round] || $round < 1} { error "eco_route: ECO_ROUTE_ROUND must be 1 or more, not '$round'" }
read_db $results/6_0_eco_grt.odb
set block [ord::get_db_block]

proc read_names {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
    close $channel
    return $names
}

# nets that the ECO left without wires
set rerouted [read_names $results/6_0_eco_rerouted.txt]
set stranded {}
for {set earlier 1} {$earlier < $round} {incr earlier} {
    lappend stranded {*}[read_names $results/6_0_eco_stranded_$earlier.txt]
}
foreach name $stranded {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: stranded net $name is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_route: round $round, [llength $rerouted] nets of the edit and [llength $stranded] stranded nets to route"

if {[llength $rerouted] + [llength $stranded]} {
    # detailed routing as the flow runs it
    set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $results/maze.log -verbose 1]
    append_env_var route_arguments dbProcessNode -db_process_node 1
    append_env_var route_arguments OR_SEED -or_seed 1
    append_env_var route_arguments OR_K -or_k 1
    append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

    if {[catch {tee -variable messages [list detailed_route {*}$route_arguments]} failure]} {
        set found {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
            set iterm [$block findITerm $pin]
            set bterm [$block findBTerm $pin]
            set net [expr {$iterm ne "NULL" ? [$iterm getNet] : $bterm ne "NULL" ? [$bterm getNet] : "NULL"}]
            if {$net eq "NULL"} { error "eco_route: DRT-1231 names pin $pin, which is on no net of the database" }
            if {[$net getName] ni $stranded && [$net getName] ni $found} { lappend found [$net getName] }
        }
        if {![llength $found]} { error "eco_route: detailed routing failed: $failure" }
        set channel [open $results/6_0_eco_stranded_$round.txt w]
        puts $channel [join $found \n]
        close $channel
        puts "eco_route: round $round stopped; pins without access on [llength $found] nets that kept their wires: $found"
        exit 1
    }
    if {[design_is_routed] == 0} { error "eco_route: nets left unrouted" }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $results/6_1_fill.odb
