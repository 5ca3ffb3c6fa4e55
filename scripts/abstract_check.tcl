cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner [setting ABSTRACT_CORNER slow]
set out [setting ABSTRACT_OUT build/checks/abstract]
set session [setting ABSTRACT_SESSION ""]
set delay [expr {$corner eq "fast" ? "min" : "max"}]

# one session a corner and a tile model, loaded as flat_timing.tcl loads the top
if {$session ne ""} {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_LOAD_ONLY) 1
    set ::env(FLAT_LABEL) "abstract_check $corner $session"
    if {$session eq "view"} {
        set ::env(FLAT_TILE_VIEW) [setting ABSTRACT_VIEW build/dmsr_tile/abstract/dmsr_tile_$corner.lib]
    }
    source scripts/flat_timing.tcl

    # worst slack at every endpoint of the top, and at every tile input
    # A tile input is an endpoint of the view, whose check there stands for the tile's paths from that
    # pin, so the flat session gives each tile input the worst slack of the paths through it. The
    # third column marks a tile input, or an endpoint whose worst path starts in a tile (at the view's
    # clock pin, or at a register inside the tile's netlist).
    set slacks [dict create]
    set tile_paths [dict create]
    foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {$session eq "flat" && [string match u_tile_*/* $pin]} continue
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
            dict set tile_paths $pin [expr {[string match u_tile_*/* $pin] || [string match u_tile_*/* [get_full_name [get_property $end startpoint]]]}]
        }
    }
    # the timer keeps no slack on a hierarchical pin, so it is taken at the loads of the port's net inside
    if {$session eq "flat"} {
        foreach port [get_pins -of_objects [get_cells $tiles] -filter "direction == input"] {
            set name [get_full_name $port]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
                if {[get_property $load is_hierarchical] || [llength [get_property $load clocks]]} continue
                set slack [get_property $load slack_$delay]
                if {abs($slack) > 1e20} continue
                if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                    dict set slacks $name $slack
                    dict set tile_paths $name 1
                }
            }
        }
    }
    set table [open $out/$corner.$session.tsv w]
    puts $table "pin\tslack_ps\ttile"
    foreach {pin slack} [lsort -real -stride 2 -index 1 $slacks] {
        puts $table [format "%s\t%.3f\t%d" $pin $slack [dict get $tile_paths $pin]]
    }
    close $table
    exit 0
}

# The two models may part by less than the hold uncertainty. An error of the view beyond the smallest
# clock margin of the constraints could let a miss at the top through its sign-off.
set margin 10.0
set count [setting ABSTRACT_PATHS 200]
set threads [setting ABSTRACT_THREADS 4]
set failures {}

proc fail {reason} {
    puts "FAIL $reason"
    lappend ::failures $reason
}

proc read_slacks {path} {
    if {![file readable $path]} {
        fail "no table $path"
        return {}
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "pin\tslack_ps\ttile"} {
        fail "$path does not start with its header"
        return {}
    }
    set slacks [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || [lindex $fields 2] ni {0 1}} {
            fail "unread line in $path: $line"
            return {}
        }
        dict set slacks [lindex $fields 0] [lrange $fields 1 2]
    }
    return $slacks
}

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
} else {
    file mkdir $out
    foreach model {view flat} {
        file delete $out/$corner.$model.tsv
        set log $out/$corner.$model.log
        set start [clock seconds]
        set ::env(ABSTRACT_SESSION) $model
        set status [catch {exec sta -no_init -no_splash -exit -threads $threads [info script] >& $log}]
        unset ::env(ABSTRACT_SESSION)
        puts "$model session at the $corner corner: [expr {[clock seconds] - $start}] s, log $log"
        if {$status} {
            set channel [open $log]
            set last [lindex [split [string trim [read $channel]] \n] end]
            close $channel
            fail "the $model session failed ($log): $last"
            break
        }
    }
}

# endpoints compared: the worst of each model, matched by name
if {![llength $failures]} {
    set view [read_slacks $out/$corner.view.tsv]
    set flat [read_slacks $out/$corner.flat.tsv]
    # The worst endpoints of the whole top can all be paths of the top alone (run 025 at FF), so the
    # worst endpoints at a tile input or behind a tile are compared as well, as many again.
    set compared {}
    foreach slacks [list $view $flat] {
        foreach {pin entry} [lrange $slacks 0 [expr {2 * $count - 1}]] {
            if {$pin ni $compared} { lappend compared $pin }
        }
        set taken 0
        foreach {pin entry} $slacks {
            if {$taken >= $count} break
            if {![lindex $entry 1]} continue
            incr taken
            if {$pin ni $compared} { lappend compared $pin }
        }
    }
    set rows {}
    set tile_rows 0
    foreach pin $compared {
        if {![dict exists $view $pin] || ![dict exists $flat $pin]} {
            fail "$pin is timed [expr {[dict exists $view $pin] ? "by the view" : "flat"}] only"
            continue
        }
        set view_slack [lindex [dict get $view $pin] 0]
        set flat_slack [lindex [dict get $flat $pin] 0]
        lappend rows [list $pin $view_slack $flat_slack [expr {$view_slack - $flat_slack}]]
        if {[lindex [dict get $view $pin] 1] || [lindex [dict get $flat $pin] 1]} { incr tile_rows }
    }
    if {![llength $rows]} {
        fail "no endpoint compared"
    } elseif {!$tile_rows} {
        fail "no endpoint at a tile input or behind a tile compared"
    }
}

if {[llength $failures]} {
    puts "abstract_check $corner: FAIL ([llength $failures] failed: [join [lrange $failures 0 2] {; }])"
    exit 1
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "\n%s slack in ps, view minus flat, largest differences of %d endpoints" $check [llength $rows]]
puts [format "%-60s %10s %10s %10s" endpoint view flat difference]
set sorted [lsort -real -decreasing -index 4 [lmap row $rows { linsert $row end [expr {abs([lindex $row 3])}] }]]
foreach row [lrange $sorted 0 14] { puts [format "%-60s %10.1f %10.1f %10.1f" {*}[lrange $row 0 3]] }
set differences [lmap row $rows { lindex $row 3 }]
set low [tcl::mathfunc::min {*}$differences]
set high [tcl::mathfunc::max {*}$differences]
set over [lmap row $sorted { expr {[lindex $row 4] > $margin ? [lindex $row 0] : [continue]} }]
set summary [format "%s, %d endpoints, %d of them at a tile input or behind a tile, view minus flat %+.1f to %+.1f ps, margin %.1f ps" \
    $check [llength $rows] $tile_rows $low $high $margin]
if {[llength $over]} {
    puts "abstract_check $corner: FAIL ($summary, [llength $over] over, the largest at [lindex $over 0])"
    exit 1
}
puts "abstract_check $corner: PASS ($summary, estimate: the SRAM views are typical only)"
