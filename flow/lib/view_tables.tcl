# Input and clock slews in the tile's timing views.
#
# write_timing_model takes the whole model at the slews of the session that writes it: each input's
# setup and hold check is one number, each clocked output arc and combinational arc a table over the
# output load only, and the clock's insertion one number. At the top the tile inputs see slews from 10
# to 110 ps at SS and the tile clock pins 20 to 55 ps, and checks taken at one input slew were up to
# 15 ps off flat timing at the pins with the slowest edges (run 028). abstract.tcl therefore writes the
# model once for each pair of a clock slew in view_tables::clock_points and a data input slew in
# view_tables::data_points, and view_tables::merge joins those files into one view as a cell library
# gives it:
# - setup and hold checks: tables over the constrained pin's transition and the clock pin's;
# - clocked output arcs: tables over the clock pin's transition and the output load;
# - combinational arcs: tables over the input transition and the output load;
# - the clock's insertion (min and max clock tree path): one number, taken at the clock slew
#   view_tables::insertion_slew, since the top's clock stage (flow/dmsr_top/clock.tcl),
#   scripts/clock_report.tcl and the tree builder read it as one number; timing reads the tables.
# A value that the model takes from one slew only must be the same at every value of the other, and
# every other line must agree in all files; otherwise the join stops.

namespace eval view_tables {
    # slews in ps, from below the fastest edge at the top's tile pins to above the slowest
    variable clock_points {5 30 60 120}
    variable data_points {5 20 40 80 160}
    # the clock slew at which the insertion is given, within the 20 to 55 ps at the top's tile clock
    # pins at SS (run 027)
    variable insertion_slew 30

    proc read_lines {path} {
        set channel [open $path]
        set lines [split [read $channel] \n]
        close $channel
        return $lines
    }

    # the numbers of a values("...") line
    proc numbers {line} {
        if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> text]} { error "view_tables: unread values line: $line" }
        return [lmap number [split $text ,] { string trim $number }]
    }

    proc index {points} { join [lmap point $points { format %.5f $point }] {, } }

    # values("...", \ "...") of a table with one row of numbers for each entry of rows
    proc values_lines {indent rows} {
        set texts [lmap row $rows { string cat \" [join $row {, }] \" }]
        return "$indent  values([join $texts ", \\\n$indent         "]);"
    }

    # Writes to out the view joined from paths, the files written for each clock slew of clock_points
    # and, within it, each data slew of data_points. Returns the counts of check tables, clocked arc
    # tables, combinational arc tables and insertion values written.
    proc merge {paths clock_points data_points out} {
        set clocks [llength $clock_points]
        set datas [llength $data_points]
        if {[llength $paths] != $clocks * $datas || $clocks < 2 || $datas < 2} {
            error "view_tables: [llength $paths] files for $clocks clock and $datas data slews"
        }
        set files [lmap path $paths { read_lines $path }]
        set base [lindex $files 0]
        foreach lines [lrange $files 1 end] path [lrange $paths 1 end] {
            if {[llength $lines] != [llength $base]} { error "view_tables: $path has [llength $lines] lines, [lindex $paths 0] [llength $base]" }
        }
        # file number of a clock slew and a data slew
        set at {}
        for {set c 0} {$c < $clocks} {incr c} {
            for {set d 0} {$d < $datas} {incr d} { dict set at $c $d [expr {$c * $datas + $d}] }
        }

        # templates of the load tables, by name, from the file's own definitions
        set templates [dict create]
        for {set row 0} {$row < [llength $base]} {incr row} {
            if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} [lindex $base $row] -> name]} {
                set block {}
                for {set next [expr {$row + 1}]} {![regexp {^\s*\}} [lindex $base $next]]} {incr next} { lappend block [lindex $base $next] }
                if {[llength $block] == 2 && [regexp {variable_1\s*:\s*total_output_net_capacitance} [lindex $block 0]]
                    && [regexp {^\s*index_1\("([^"]*)"\);} [lindex $block 1] -> loads]} {
                    dict set templates $name $loads
                }
            }
        }

        set written {}
        set type ""
        set counts {checks 0 clocked 0 combinational 0 insertion 0}
        set added_templates 0
        for {set row 0} {$row < [llength $base]} {incr row} {
            set line [lindex $base $row]
            if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            } elseif {[regexp {^\s*pin\(} $line]} {
                set type ""
            }
            # the new templates go ahead of the first of the file's own
            if {!$added_templates && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
                lappend written "${indent}lu_table_template(view_check) \{" \
                    "${indent}  variable_1 : constrained_pin_transition;" \
                    "${indent}  variable_2 : related_pin_transition;" \
                    "${indent}  index_1(\"[index $data_points]\");" "${indent}  index_2(\"[index $clock_points]\");" "${indent}\}"
                dict for {name loads} $templates {
                    foreach {suffix points} [list clock $clock_points data $data_points] {
                        lappend written "${indent}lu_table_template(${name}_$suffix) \{" \
                            "${indent}  variable_1 : input_net_transition;" \
                            "${indent}  variable_2 : total_output_net_capacitance;" \
                            "${indent}  index_1(\"[index $points]\");" "${indent}  index_2(\"$loads\");" "${indent}\}"
                    }
                }
                set added_templates 1
            }
            if {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\)\s*\{\s*$} $line -> indent table template]} {
                # the group's lines up to its closing brace
                set end [expr {$row + 1}]
                while {![regexp {^\s*\}} [lindex $base $end]]} { incr end }
                set body [lrange $base [expr {$row + 1}] [expr {$end - 1}]]
                set values_rows [lsearch -all -regexp $body {^\s*values\(}]
                if {[llength $values_rows] != 1} { error "view_tables: table at line [expr {$row + 1}] has [llength $values_rows] values lines" }
                set values_row [expr {$row + 1 + [lindex $values_rows 0]}]
                set lists [lmap lines $files { numbers [lindex $lines $values_row] }]
                set where "line [expr {$values_row + 1}] in a $type arc"
                if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
                    if {$template ne "scalar"} { error "view_tables: $type check at line [expr {$row + 1}] is not scalar" }
                    # a row for each data slew, across the clock slews
                    set rows {}
                    for {set d 0} {$d < $datas} {incr d} {
                        lappend rows [lmap c [lsearch -all [lrepeat $clocks x] x] { lindex $lists [dict get $at $c $d] 0 }]
                    }
                    lappend written "$indent$table\(view_check) \{" \
                        "$indent  index_1(\"[index $data_points]\");" "$indent  index_2(\"[index $clock_points]\");" \
                        [values_lines $indent $rows]
                    dict incr counts checks
                } elseif {$type in {rising_edge combinational min_clock_tree_path max_clock_tree_path}} {
                    # the slew that the arc follows, and the one that it must not
                    set follows [expr {$type eq "combinational" ? "data" : "clock"}]
                    set rows {}
                    if {$follows eq "clock"} {
                        for {set c 0} {$c < $clocks} {incr c} {
                            set first [lindex $lists [dict get $at $c 0]]
                            for {set d 1} {$d < $datas} {incr d} {
                                if {[lindex $lists [dict get $at $c $d]] ne $first} {
                                    error "view_tables: [lindex $paths [dict get $at $c $d]] differs at $where, which follows the clock slew only"
                                }
                            }
                            lappend rows $first
                        }
                    } else {
                        for {set d 0} {$d < $datas} {incr d} {
                            set first [lindex $lists [dict get $at 0 $d]]
                            for {set c 1} {$c < $clocks} {incr c} {
                                if {[lindex $lists [dict get $at $c $d]] ne $first} {
                                    error "view_tables: [lindex $paths [dict get $at $c $d]] differs at $where, which follows the data slew only"
                                }
                            }
                            lappend rows $first
                        }
                    }
                    if {$template eq "scalar"} {
                        if {$follows ne "clock"} { error "view_tables: scalar $type arc at line [expr {$row + 1}]" }
                        variable insertion_slew
                        set position [lsearch -exact $clock_points $insertion_slew]
                        if {$position < 0} { error "view_tables: the insertion slew $insertion_slew ps is no clock slew of the models" }
                        lappend written "$indent$table\(scalar) \{" "$indent  values(\"[lindex $rows $position 0]\");"
                        dict incr counts insertion
                    } else {
                        if {![dict exists $templates $template]} { error "view_tables: $type arc at line [expr {$row + 1}] uses template $template" }
                        set points [expr {$follows eq "clock" ? $clock_points : $data_points}]
                        lappend written "$indent$table\(${template}_$follows) \{" \
                            "$indent  index_1(\"[index $points]\");" "$indent  index_2(\"[dict get $templates $template]\");" \
                            [values_lines $indent $rows]
                        dict incr counts [expr {$follows eq "clock" ? "clocked" : "combinational"}]
                    }
                } else {
                    error "view_tables: no rule for a $table table of a $type arc at line [expr {$row + 1}]"
                }
                lappend written [lindex $base $end]
                set row $end
                continue
            }
            foreach lines [lrange $files 1 end] path [lrange $paths 1 end] {
                if {[lindex $lines $row] ne $line} { error "view_tables: $path differs at line [expr {$row + 1}]: [lindex $lines $row]" }
            }
            lappend written $line
        }
        if {!$added_templates} { error "view_tables: no lu_table_template in [lindex $paths 0]" }
        if {[dict get $counts checks] == 0} { error "view_tables: no input check in [lindex $paths 0]" }
        set channel [open $out w]
        puts -nonewline $channel [join $written \n]
        close $channel
        return [dict values $counts]
    }
}
