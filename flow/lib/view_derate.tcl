# Derates for the tile's timing views.
#
# write_timing_model sets the derates of the constraints aside while it builds the model, so a view
# written from a block with 5% on-chip variation holds the block's nominal delays: its setup and hold
# checks at the inputs count the paths inside the block without the derate, and each clocked output
# arc holds the late arrival only, which the top's hold check reads as the output's earliest change.
# view_derate::apply writes both back into a view that the same session has just written:
# - each input check grows by the worst slack that the derates take from the pin's paths, for setup
#   and for hold and for a rising and a falling input apart, measured in this session as the
#   constraints give them and again with every derate at 1;
# - with early_outputs, each clocked output arc is lowered by the spread between the output's late
#   and early arrival, measured without derates, so that the view gives the early arrival. The top
#   applies its own derates to the arc, as to every cell.
# The session must have the block's constraints, parasitics and propagated clocks loaded and must
# write the view before the call, since the call leaves the derates at 1 and the input delays at 0.

namespace eval view_derate {
    variable unmeasured 1e20

    # {port {max_rise max_fall min_rise min_fall}}: worst slack of each data input
    proc input_slacks {} {
        set found {}
        foreach port [get_ports *] {
            if {[get_property $port direction] ne "input"} continue
            set pin [sta::get_port_pin $port]
            if {[sta::is_clock_src $pin]} continue
            set values {}
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend values [get_property $port $property]
            }
            dict set found [get_full_name $port] $values
        }
        return $found
    }

    # {port {late_rise late_fall early_rise early_fall}}: arrival of each output from a clock edge
    proc output_arrivals {} {
        set found {}
        foreach port [get_ports *] {
            if {[get_property $port direction] ne "output"} continue
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            set values {}
            foreach {side edge} {max rise max fall min rise min fall} {
                set time ""
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    # only the clock-launched paths, which the clocked arc stands for
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
                    set clock_object [sta::find_clock $clock]
                    if {$clock_object eq "NULL" || $clock_object eq ""} continue
                    # the path API gives seconds, the views picoseconds
                    set arrival [expr {([$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
                    if {$time eq "" || ($side eq "max" ? $arrival > $time : $arrival < $time)} { set time $arrival }
                }
                $paths finish
                lappend values $time
            }
            dict set found [get_full_name $port] $values
        }
        return $found
    }

    # a Liberty value list with every number moved by a shift in ps
    proc shift_values {line shift} {
        if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
            error "view_derate: unread values line: $line"
        }
        set moved [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $shift}] }]
        return "$head[join $moved ,]$tail"
    }

    # Moves the checks and, with early_outputs, the clocked output arcs of the Liberty file at path.
    # Writes a table of the shifts beside it (path.derate.tsv) and returns the counts.
    proc apply {path early_outputs} {
        variable unmeasured
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "view_derate: $path is not in picoseconds" }
        # The model counts an input's paths from the pin, but the constraints launch each input at the
        # clock's mean arrival inside the block, which the derates would move as well; the inputs are
        # launched from the ideal clock edge for the measurement.
        set clocks [all_clocks]
        if {[llength $clocks] != 1} { error "view_derate: the block has [llength $clocks] clocks, and the measurement knows one" }
        set inputs {}
        foreach port [get_ports *] {
            if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} { lappend inputs $port }
        }
        set_input_delay 0 -clock $clocks $inputs
        set derated [input_slacks]
        unset_timing_derate
        set nominal [input_slacks]
        set spread {}
        if {$early_outputs} {
            dict for {port values} [output_arrivals] {
                lassign $values late_rise late_fall early_rise early_fall
                if {$late_rise eq "" || $early_rise eq "" || $late_fall eq "" || $early_fall eq ""} continue
                dict set spread $port [list [expr {$late_rise - $early_rise}] [expr {$late_fall - $early_fall}]]
            }
        }
        set growth {}
        dict for {port values} $derated {
            set shifts {}
            foreach derated_slack $values nominal_slack [dict get $nominal $port] {
                if {abs($derated_slack) >= $unmeasured || abs($nominal_slack) >= $unmeasured} {
                    lappend shifts ""
                } else {
                    lappend shifts [expr {$nominal_slack - $derated_slack}]
                }
            }
            dict set growth $port $shifts
        }

        set lines [split $text \n]
        set written {}
        set pin ""
        set type ""
        set table ""
        set moved_checks 0
        set moved_arcs 0
        foreach line $lines {
            if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
                set type ""
            } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            } elseif {[regexp {^\s*values\(} $line]} {
                set shift ""
                set rise [expr {$table in {rise_constraint cell_rise}}]
                if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
                    if {![dict exists $growth $pin]} { error "view_derate: no slack measured at input $pin" }
                    lassign [dict get $growth $pin] max_rise max_fall min_rise min_fall
                    set shift [expr {$type eq "setup_rising" ? ($rise ? $max_rise : $max_fall) : ($rise ? $min_rise : $min_fall)}]
                    if {$shift eq ""} { error "view_derate: input $pin has a $type check but no measured path" }
                    incr moved_checks
                } elseif {$early_outputs && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                    if {![dict exists $spread $pin]} { error "view_derate: no arrival measured at output $pin" }
                    set shift [expr {-[lindex [dict get $spread $pin] [expr {$rise ? 0 : 1}]]}]
                    incr moved_arcs
                }
                if {$shift ne ""} { set line [shift_values $line $shift] }
            }
            lappend written $line
        }
        if {$moved_checks == 0} { error "view_derate: no input check found in $path" }
        set channel [open $path w]
        puts -nonewline $channel [join $written \n]
        close $channel

        set channel [open $path.derate.tsv w]
        puts $channel "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tearly_rise\tearly_fall"
        foreach port [lsort [dict keys $growth]] {
            set row [list $port {*}[dict get $growth $port]]
            if {[dict exists $spread $port]} { lappend row {*}[lmap value [dict get $spread $port] { expr {-$value} }] } else { lappend row "" "" }
            puts $channel [join [lmap value $row { expr {[string is double -strict $value] ? [format %.3f $value] : $value} }] \t]
        }
        foreach port [lsort [dict keys $spread]] {
            puts $channel [join [list $port "" "" "" "" {*}[lmap value [dict get $spread $port] { format %.3f [expr {-$value}] }]] \t]
        }
        close $channel
        return [list $moved_checks $moved_arcs]
    }
}
