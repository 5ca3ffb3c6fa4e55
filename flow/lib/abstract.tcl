source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DB)

# write_timing_model counts a driving cell on the clock port into every arc of the model, and one on a
# data input fixes the input slew at which the input's checks are taken. The session therefore drives
# no input and gives the clock and the data inputs each slew of view_tables in turn.
proc set_driving_cell {args} {}

# a routed block is timed with its tree and extracted wires, a placed one with estimates; the port
# budgets count from the mean clock arrival, so the wires come before the constraints
# extract_parasitics alone leaves the timer without wires, so the SPEF that the flow extracted from
# the same database is read instead
set routed [string match 6_* $::env(ABSTRACT_DB)]
if {$routed} {
    read_spef $::env(RESULTS_DIR)/[file rootname $::env(ABSTRACT_DB)].spef
    set ::clock_tree_built 1
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# The view gets the block's derates back (flow/lib/view_derate.tcl), and the fast view, which the
# top's hold repair and hold sign-off read, the early arrival of each clocked output. On run 027's
# routed top, scripts/abstract_check.tcl read the plain views against flat timing at -0.0 to +52.8 ps
# of setup at SS and +0.0 to +17.1 ps of hold at FF, and these views, with the tables of
# flow/lib/view_tables.tcl, at -0.0 to +4.9 ps and -2.3 to +10.6 ps (run 029).
source [file dirname [info script]]/view_derate.tcl
source [file dirname [info script]]/view_tables.tcl
set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set written {}
foreach clock_slew $view_tables::clock_points {
    foreach data_slew $view_tables::data_points {
        # view_derate leaves the derates at 1 and the input delays at 0, so each model reads the
        # constraints again
        read_sdc $::env(FLOW_SDC)
        set clock_inputs [lmap port [all_inputs] { expr {[sta::is_clock_src [sta::get_port_pin $port]] ? $port : [continue]} }]
        set data_inputs [lmap port [all_inputs] { expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port} }]
        set_input_transition $clock_slew $clock_inputs
        set_input_transition $data_slew $data_inputs
        set path $view.$clock_slew.$data_slew
        write_timing_model -library_name $::env(DESIGN_NAME)_$corner $path
        set moved [view_derate::apply $path [expr {$corner eq "fast"}]]
        puts "view_derate at $clock_slew ps of clock slew and $data_slew ps of input slew: [lindex $moved 0] input checks and [lindex $moved 1] output arcs moved"
        lappend written $path
    }
}
set tables [view_tables::merge $written $view_tables::clock_points $view_tables::data_points $view]
puts "view_tables: [lindex $tables 0] check tables, [lindex $tables 1] clocked arc tables, [lindex $tables 2] combinational arc tables and [lindex $tables 3] insertion values at $view_tables::insertion_slew ps of clock slew over [llength $written] models"
file delete {*}$written {*}[lmap path $written { string cat $path .derate.tsv }]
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
