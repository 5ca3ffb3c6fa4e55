cd [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
set failures {}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {reason} {
    puts "FAIL $reason"
    lappend ::failures $reason
}

proc finish {summary} {
    set label "clock_report $::level $::corner"
    if {[llength $::failures]} {
        puts "$label: FAIL ([llength $::failures] failed: [join [lrange $::failures 0 2] {; }])"
        exit 1
    }
    puts "$label: PASS ($summary)"
    exit 0
}

set level [setting CLOCK_LEVEL dmsr_tile]
set corner [setting CLOCK_CORNER slow]
if {$level ni {dmsr_tile dmsr_top} || $corner ni {slow fast}} {
    fail "level $level or corner $corner unknown"
    finish ""
}
set clocks [setting CLOCK_NAMES [dict get {dmsr_tile clk dmsr_top {clk ring_clk}} $level]]

# libraries of the corner: the three flavours of the kit's cells, the SRAM views and, at the top, the tile's view
set code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {L R SL} {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                     SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_[format $pattern $flavour $code]
    }
}
if {$level eq "dmsr_tile"} {
    lappend libraries $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib
} else {
    set view [setting CLOCK_VIEW build/dmsr_tile/abstract/dmsr_tile_$corner.lib]
    lappend libraries $view
}
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        fail "cannot read $library"
    }
}
if {[llength $failures]} { finish "" }

# routed database
set source [setting CLOCK_DB build/$level/final.odb]
if {![file readable $source] || [catch {read_db $source} message]} {
    fail "cannot read $source"
    finish ""
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$source holds [$block getName], not $level"
    finish ""
}
puts "clocks of $level at the $corner corner, from $source"

# parasitics: the file given, or extracted from the routed wires
if {[info exists ::env(CLOCK_SPEF)]} {
    set parasitics $::env(CLOCK_SPEF)
    if {![file readable $parasitics] || [catch {read_spef $parasitics} message]} {
        fail "cannot read $parasitics"
        finish ""
    }
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {!$routed} {
        fail "$source has no routed nets to extract"
        finish ""
    }
    # The extraction stays in the database and reaches no timing, so it goes through a SPEF file and is
    # read back.
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    close [file tempfile extracted .spef]
    set status [catch {
        write_spef $extracted
        read_spef $extracted
    } message]
    file delete $extracted
    if {$status} {
        fail "extracted parasitics not read back: $message"
        finish ""
    }
    set parasitics "extracted from $routed routed nets"
}
puts "parasitics $parasitics"

# every driver annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set counted 0
set listed 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr counted $count
        incr listing
        continue
    }
    if {!$listing || $line eq ""} continue
    # a partly annotated driver lists its pins without parasitics below it
    if {[regexp {^  \S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
        fail "unexpected line in the annotation report: $line"
        continue
    }
    incr listed
    # an open output, or one on a net that nothing reads (the tree's dummy loads), has no wire
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} continue
    }
    # so has an input port that nothing inside reads (the tile's scan_mode)
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} continue
    lappend missing $name
}
if {$listing != 2 || $listed != $counted} {
    fail "annotation report lists $listed drivers in $listing sections against a count of $counted"
    finish ""
}
puts "unannotated drivers: [llength $missing][expr {[llength $missing] ? ", first [join [lrange $missing 0 4] {, }]" : ""}]"
if {[llength $missing]} {
    fail "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
    finish ""
}

# constraints
set sdc [setting CLOCK_SDC flow/$level/func.sdc]
set ::clock_tree_built 1
if {![file readable $sdc]} {
    fail "cannot read $sdc"
    finish ""
}
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
    finish ""
}
set_propagated_clock [all_clocks]

# register sinks of each clock, midway between early and late arrival of the rising edge
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    expr {($late + $early) / 2.0}
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]
puts [format "%-9s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min ps" "max ps" "mean ps" "skew ps"]
set means {}
set summary {}
foreach name [lsort -unique [concat $clocks [lmap clock [all_clocks] { get_name $clock }]]] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "no clock $name in $sdc"
        continue
    }
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[[[$pin instance] cell] name] in $macro_masters} continue
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        fail "clock $name reaches no register"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $name $mean
    lappend summary [format "%s mean %.1f ps, skew %.1f ps" $name $mean [expr {$high - $low}]]
    puts [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
}

# macro clock pins: the SRAMs, and at the top each tile with its own insertion from its view
set tile_insertion {}
if {$level eq "dmsr_top"} {
    set text ""
    catch {
        set channel [open $view]
        set text [read $channel]
        close $channel
    }
    regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit
    set scale [expr {[info exists unit] && $unit eq "ns" ? 1000.0 : 1.0}]
    foreach type {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $type]
        if {[regexp $pattern $text -> value]} {
            dict set tile_insertion $type [expr {$value * $scale}]
        }
    }
    if {[dict size $tile_insertion] != 2} {
        fail "$view gives no clock tree path for clk, so the tile's insertion is unknown"
    } elseif {[dict get $tile_insertion max] <= 0.0} {
        fail "$view gives no clock insertion for clk, so it was written before the tile's clock tree"
        set tile_insertion {}
    } else {
        set inside [expr {([dict get $tile_insertion min] + [dict get $tile_insertion max]) / 2.0}]
        puts [format "tile insertion at the %s corner from %s: %.1f to %.1f ps, %.1f ps midway" $corner $view [dict get $tile_insertion min] [dict get $tile_insertion max] $inside]
    }
}
if {[llength $macro_masters]} { puts [format "%-44s %-16s %-6s %9s %9s" "macro" "master" corner "clock ps" "sinks ps"] }
set tile_registers {}
set tiles 0
foreach cell [get_cells -hierarchical -quiet *] {
    set master [get_property $cell ref_name]
    if {$master ni $macro_masters} continue
    set name [get_full_name $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    set time [expr {[llength $pin] == 1 ? [arrival $pin] : ""}]
    if {$time eq ""} {
        fail "$name ($master) has no clock arrival at its clk pin"
        continue
    }
    set registers -
    if {$master eq "dmsr_tile"} { incr tiles }
    if {$master eq "dmsr_tile" && [dict size $tile_insertion] == 2} {
        set registers [format %.1f [expr {$time + $inside}]]
        lappend tile_registers $registers
    }
    puts [format "%-44s %-16s %-6s %9.1f %9s" $name $master $corner $time $registers]
}
if {$level eq "dmsr_top" && $tiles != 8} { fail "$tiles tiles with a clock arrival, not 8" }
if {[llength $tile_registers] && [dict exists $means clk]} {
    set top_mean [dict get $means clk]
    puts [format "tile registers against the mean of the top's clk registers: %+.1f to %+.1f ps at the %s corner (estimate from the tile's view)" \
        [expr {[tcl::mathfunc::min {*}$tile_registers] - $top_mean}] [expr {[tcl::mathfunc::max {*}$tile_registers] - $top_mean}] $corner]
}

finish [join $summary {; }]
