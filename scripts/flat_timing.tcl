cd [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7

# netlist and parasitics of one routed level, in a session of its own
if {[info exists ::env(FLAT_WRITE)]} {
    lassign $::env(FLAT_WRITE) database netlist parasitics
    read_db $database
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $netlist
    file delete $parasitics
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $parasitics
    exit [expr {![file exists $parasitics]}]
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [setting FLAT_CORNER slow]
set threads [setting FLAT_THREADS 4]
set build [setting FLAT_BUILD build/checks/timing]
set inputs [setting FLAT_INPUTS $build]
set sdc [setting FLAT_SDC flow/dmsr_top/func.sdc]
# a Liberty view here times every tile by that view instead of its netlist, as the top's sign-off does
set tile_view [setting FLAT_TILE_VIEW ""]
set unannotated_limit 10
set failures {}

proc fail {reason} {
    puts "FAIL $reason"
    lappend ::failures $reason
}

proc finish {} {
    set label [setting FLAT_LABEL "flat_timing $::corner"]
    if {[llength $::failures]} {
        puts "$label: FAIL ([llength $::failures] failed: [join [lrange $::failures 0 2] {; }])"
        exit 1
    }
    puts "$label: PASS (setup [format %.1f $::setup_wns] ps, hold [format %.1f $::hold_wns] ps, estimate: the SRAM views are typical only)"
    exit 0
}

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
    finish
}
puts "timing of dmsr_top at the $corner corner, inputs from $inputs, tiles from [expr {$tile_view eq "" ? "their netlist" : $tile_view}]"

# netlists and parasitics from the routed databases
if {![info exists ::env(FLAT_INPUTS)]} {
    file mkdir $build
    foreach level {dmsr_tile dmsr_top} {
        set database [setting [dict get {dmsr_tile FLAT_TILE_DB dmsr_top FLAT_TOP_DB} $level] build/$level/final.odb]
        set netlist $build/$level.v
        set parasitics $build/$level.spef
        if {![file exists $database]} {
            fail "cannot read $database"
            continue
        }
        if {[file exists $netlist] && [file exists $parasitics] &&
            [file mtime $netlist] > [file mtime $database] && [file mtime $parasitics] > [file mtime $database]} continue
        puts "writing $netlist and $parasitics from $database"
        set ::env(FLAT_WRITE) [list $database $netlist $parasitics]
        if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] >& $build/$level.write.log}]} {
            fail "writing the $level netlist and parasitics failed, see $build/$level.write.log"
        }
        unset ::env(FLAT_WRITE)
    }
    if {[llength $failures]} finish
}

# openroad links the hierarchy only in an experimental mode, so an openroad session hands the analysis to sta
if {[info commands read_db] ne ""} {
    exit [catch {exec sta -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr}]
}

# libraries of the corner: the three flavours of the kit's cells and the SRAM views
set code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {L R SL} {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                     SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        lappend libraries $kit/lib/NLDM/asap7sc7p5t_[format $pattern $flavour $code]
    }
}
# the SRAM views are typical only, so every figure here is an estimate
lappend libraries $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram_256x128.lib
if {$tile_view ne ""} { lappend libraries $tile_view }
foreach library $libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        fail "cannot read $library"
    }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { fail "the first library does not count time in ps" }

# design
foreach level [expr {$tile_view eq "" ? {dmsr_tile dmsr_top} : {dmsr_top}}] {
    set netlist $inputs/$level.v
    if {![file readable $netlist] || [catch {read_verilog $netlist} message]} {
        fail "cannot read $netlist"
    }
}
if {[llength $failures]} finish
if {[catch {link_design dmsr_top} message] || ![sta::network_is_linked]} {
    fail "dmsr_top does not link: $message"
    finish
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unlinked]} { fail "[llength $unlinked] cells without a library cell, first [lindex $unlinked 0]" }
set tiles [lsort -dictionary [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "dmsr_tile" ? [get_full_name $cell] : [continue]}
}]]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    fail "tile instances are {$tiles}, not u_tile_0 to u_tile_7"
}
puts "linked [llength [get_cells -hierarchical *]] instances, tiles $tiles"

# parasitics: the kit's extraction rules have one corner, so both corners read the same files
set parasitics $inputs/dmsr_top.spef
if {![file readable $parasitics] || [catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics"
}
foreach tile [expr {$tile_view eq "" ? $tiles : {}}] {
    set parasitics $inputs/dmsr_tile.spef
    if {![file readable $parasitics] || [catch {read_spef -path $tile $parasitics} message]} {
        fail "no parasitics for $tile: cannot read $parasitics"
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} { set listing 2; continue }
    if {![regexp {^ (\S+)$} $line -> name] || !$listing} continue
    # an output left open, or on a net that nothing reads (the tree's dummy loads), has no wire to annotate
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        # an open pin gives an empty list or a null net, depending on how the netlist left it
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [catch {get_full_name $net}]} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} continue
    }
    lappend missing $name
}
puts "unannotated drivers: [llength $missing][expr {[llength $missing] ? ", first [join [lrange $missing 0 4] {, }]" : ""}]"
if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] drivers without parasitics (at most $unannotated_limit), first [lindex $missing 0]"
}
if {[llength $failures]} finish

# constraints
if {![file readable $sdc]} {
    fail "cannot read $sdc"
    finish
}
# port budgets count from the top's own registers, as at the top's sign-off, where each tile is a macro
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    lmap pin [::sta::all_registers_flat {*}$args] {
        expr {[string match u_tile_*/* [get_full_name $pin]] ? [continue] : $pin}
    }
}
set ::clock_tree_built 1
set status [catch {read_sdc $sdc} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$status} {
    fail "$sdc: $message"
    finish
}
# the tile's own constraints derate the SRAMs' typical-only views, and flat timing keeps that
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
    puts "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# a script that sources this one for the loading takes over here
if {[setting FLAT_LOAD_ONLY 0]} return

# setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%-6s %-6s %10s %12s" check corner "WNS ps" "TNS ps"]
puts [format "%-6s %-6s %10.1f %12.1f" setup $corner $setup_wns $setup_tns]
puts [format "%-6s %-6s %10.1f %12.1f" hold $corner $hold_wns $hold_tns]
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    if {$wns > 1e30} {
        fail "no $check check is timed"
    } elseif {$wns < 0} {
        fail [format "%s slack %.1f ps at the %s corner" $check $wns $corner]
    }
}

# paths across the tile boundary
set into [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set out_of [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
foreach {check delay} {setup max hold min} {
    foreach {label pins} [list "into the tiles" $into "out of the tiles" $out_of] {
        puts "\nworst $check paths $label at the $corner corner"
        report_checks -path_delay $delay -through $pins -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 1
    }
}

# clock insertion: the top's registers, each tile's clk pin and the tile's registers
proc spread {pins} {
    set times {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        lappend times [expr {($late + $early) / 2.0}]
    }
    if {![llength $times]} { return {} }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    fail "no clock clk"
    finish
}
set registers [all_registers -clock_pins -clock $clock]
set top_pins [lmap pin $registers { expr {[string match u_tile_*/* [get_full_name $pin]] ? [continue] : $pin} }]
set top_spread [spread $top_pins]
if {![llength $top_spread]} { fail "clk reaches none of the top's registers" }
puts "\nclock insertion of clk in ps at the $corner corner (midway between early and late arrival)"
puts [format "%-12s %-6s %9s %9s %9s %9s %9s %7s" point corner "clk pin" min max mean "in tile" sinks]
puts [format "%-12s %-6s %9s %9.1f %9.1f %9.1f %9s %7d" dmsr_top $corner - {*}[lrange $top_spread 0 2] - [lindex $top_spread 3]]
set tile_means {}
foreach tile $tiles {
    set entry [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
        expr {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" ? [continue] : $pin}
    }]
    set pin_spread [spread $entry]
    set tile_spread [spread [lmap pin $registers { expr {[string match $tile/* [get_full_name $pin]] ? $pin : [continue]} }]]
    if {![llength $pin_spread] || ![llength $tile_spread]} {
        fail "clk reaches no register of $tile"
        continue
    }
    set clk_pin [lindex $pin_spread 2]
    lappend tile_means [lindex $tile_spread 2]
    puts [format "%-12s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %7d" $tile $corner $clk_pin {*}[lrange $tile_spread 0 2] \
        [expr {[lindex $tile_spread 2] - $clk_pin}] [lindex $tile_spread 3]]
}
if {[llength $tile_means] && [llength $top_spread]} {
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
    puts [format "the tiles' registers are clocked %.1f ps %s the top's on average, %.1f to %.1f ps by tile, at the %s corner" \
        [expr {abs($tile_mean - [lindex $top_spread 2])}] [expr {$tile_mean >= [lindex $top_spread 2] ? "after" : "before"}] \
        [expr {[tcl::mathfunc::min {*}$tile_means] - [lindex $top_spread 2]}] [expr {[tcl::mathfunc::max {*}$tile_means] - [lindex $top_spread 2]}] $corner]
}

finish
