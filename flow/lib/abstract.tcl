source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DB)

# write_timing_model counts a driving cell on the clock port into every arc of the model, so this
# session drives every input but the clocks
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] { expr {[get_full_name $port] in {clk ring_clk} ? [continue] : $port} }]
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}

# a routed block is timed with its tree and extracted wires, a placed one with estimates; the port
# budgets count from the mean clock arrival, so the wires come before the constraints
# extract_parasitics alone leaves the timer without wires, so the SPEF that the flow extracted from
# the same database is read instead
if {[string match 6_* $::env(ABSTRACT_DB)]} {
    read_spef $::env(RESULTS_DIR)/[file rootname $::env(ABSTRACT_DB)].spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
} else {
    read_sdc $::env(FLOW_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# With view_derate at 1 the view gets the block's derates back (flow/lib/view_derate.tcl), and the
# fast view, which the top's hold repair and hold sign-off read, the early arrival of each clocked
# output. It stays at 0 until a top has been built and signed off with such views: on run 024's top
# with run 023's tile, scripts/abstract_check.tcl read the views against flat timing at -9.1 to +13.1 ps
# of setup at SS (4 tile inputs over its 10 ps margin, against -0.1 to +48.0 ps with the plain views)
# and -1.4 to +7.0 ps of hold at FF (against +0.0 to +15.3 ps).
set view_derate 0
if {$view_derate} {
    source [file dirname [info script]]/view_derate.tcl
    set moved [view_derate::apply $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib [expr {$corner eq "fast"}]]
    puts "view_derate: [lindex $moved 0] input checks and [lindex $moved 1] output arcs moved"
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# supply pins in pieces
# OpenROAD's drop analysis ties each pin shape of a macro to one node at the shape's middle. With one
# shape for each 165 um strap, a tile drew its whole current through the top's M7 straps at its centre
# line: VDD_TILE read 2.80% on the floorplanned top of run 019, against 1.01% with the current spread
# over the tile's M6-M7 vias, and run 018's sign-off read 3.07%. Each strap is written as pieces no
# longer than the tile's strap pitch, whose union is the same pin.
set lef_path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set channel [open $lef_path]
set lines [split [read $channel] \n]
close $channel
set piece 5.4
set supply 0
set written {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set supply [expr {$pin in {VDD VSS}}] }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set count [expr {max(1, int(ceil($length / $piece)))}]
        for {set index 0} {$index < $count} {incr index} {
            set start [expr {$index * $length / $count}]
            set end [expr {$index == $count - 1 ? $length : ($index + 1) * $length / $count}]
            if {$horizontal} {
                lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$x0 + $start}] $y0 [expr {$x0 + $end}] $y1]
            } else {
                lappend written [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$y0 + $start}] $x1 [expr {$y0 + $end}]]
            }
        }
        continue
    }
    lappend written $line
}
set channel [open $lef_path w]
puts -nonewline $channel [join $written \n]
close $channel
