# The test tile's fast view written as flow/lib/abstract.tcl writes the tile's: no driving cell on
# any input, one model for each clock and input slew of view_tables with the derates given back, and
# the models joined into one view. With VIEW_DOCTOR set, the model at the second input slew gets its
# clocked output arc 40 ps later before the join, which view_tables::merge must refuse.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)
foreach library {INVBUF_LVT_FF_nldm_220122.lib.gz SEQ_LVT_FF_nldm_220123.lib SIMPLE_LVT_FF_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
}
read_db $out/dmsr_tile.odb
read_spef $out/dmsr_tile.spef
proc set_driving_cell {args} {}
source flow/lib/view_derate.tcl
source flow/lib/view_tables.tcl
set view $out/dmsr_tile_fast_tables.lib
set written {}
foreach clock_slew $view_tables::clock_points {
    foreach data_slew $view_tables::data_points {
        read_sdc [file dirname [info script]]/tile.sdc
        set_propagated_clock [all_clocks]
        set_input_transition $clock_slew [get_ports clk]
        set_input_transition $data_slew [get_ports d]
        set path $view.$clock_slew.$data_slew
        write_timing_model -library_name dmsr_tile_fast $path
        view_derate::apply $path 1
        lappend written $path
    }
}
if {[info exists ::env(VIEW_DOCTOR)]} {
    set path [lindex $written 1]
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set type ""
    set doctored [lmap line $lines {
        regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type
        if {$type eq "rising_edge" && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
            set line "$head[join [lmap number [split $numbers ,] { format %.5f [expr {$number + 40}] }] ,]$tail"
        }
        set line
    }]
    set channel [open $path w]
    puts -nonewline $channel [join $doctored \n]
    close $channel
}
set tables [view_tables::merge $written $view_tables::clock_points $view_tables::data_points $view]
puts "view_tables: [lindex $tables 0] check tables, [lindex $tables 1] clocked arc tables, [lindex $tables 2] combinational arc tables and [lindex $tables 3] insertion values at $view_tables::insertion_slew ps of clock slew over [llength $written] models, $view written"
