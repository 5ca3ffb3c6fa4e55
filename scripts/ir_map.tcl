# the value as given: expr would read a run name such as 025 as an octal number (run 025's maps said 21)
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {reason} {
    puts "ir_map: FAIL ($reason)"
    exit 1
}

set odb [setting ODB build/dmsr_top/final.odb]
set voltages [setting IR_VOLTAGES build/checks/power/ir/dmsr_top.%s.voltage.csv]
set maps [setting IR_MAPS runs/top_ir_%s.png]
set basis [setting IR_BASIS "1.25 times the workload power"]
set note [setting IR_NOTE "estimate: each tile draws the power of its own sign-off at its M6-M7 vias, SRAM power typical only"]
set run [setting RUN ""]
set nets [setting NETS "VDD VDD_TILE VSS"]
set work [setting IR_MAP_WORK build/checks/ir_map]
set dot 3
set size_limit 150000

# supply of the typical corner, at which power and drop are taken
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
if {[catch {exec zgrep -m 1 nom_voltage $liberty} line] || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
    fail "no nom_voltage in $liberty"
}

if {![file readable $odb]} { fail "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set scale [expr {1100.0 * $dbu / ([$die xMax] - [$die xMin])}]
set width [expr {int(ceil(([$die xMax] - [$die xMin]) / double($dbu) * $scale))}]
set height [expr {int(ceil(([$die yMax] - [$die yMin]) / double($dbu) * $scale))}]
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [lmap value [list [$box xMin] [$box yMax] [$box xMax] [$box yMin]] { expr {$value / double($dbu)} }]
}

proc pixel {x y} {
    list [expr {int(($x - $::die_x) * $::scale)}] [expr {$::height - 1 - int(($y - $::die_y) * $::scale)}]
}

# colour scale from no drop to the worst in 256 steps, dark blue through green and yellow to red
set anchors {{48 18 59} {40 140 240} {40 220 120} {250 200 40} {200 20 20}}
set palette {}
for {set step 0} {$step < 256} {incr step} {
    set position [expr {$step / 255.0 * ([llength $anchors] - 1)}]
    set index [expr {min([llength $anchors] - 2, int($position))}]
    set part [expr {$position - $index}]
    lappend palette [lmap low [lindex $anchors $index] high [lindex $anchors $index+1] { expr {round($low + $part * ($high - $low))} }]
}

set header "Instance,Terminal,Layer,X location,Y location,Voltage"
set results {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { fail "$odb has no supply net $name" }
    set reference [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
    set path [format $voltages $name]
    if {![file readable $path]} { fail "no voltage file $path (run the drop analysis first)" }
    if {[file mtime $path] < [file mtime $odb]} { fail "$path is older than $odb" }

    # node drops
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne $header} { fail "$path does not start with the voltage file's header" }
    set nodes {}
    set worst -1.0
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        lassign $fields instance terminal layer x y voltage
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y] ||
            ![string is double -strict $voltage]} {
            fail "unread line in $path: $line"
        }
        set drop [expr {abs($voltage - $reference)}]
        lappend nodes [list $x $y $drop]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [list $x $y]
            set worst_node "$instance/$terminal"
        }
    }
    if {![llength $nodes]} { fail "$path holds no node" }
    set pct [expr {100 * $worst / $volts}]

    # raster: each node a small square in the colour of its drop, the larger drop where squares meet
    array unset raster
    foreach node $nodes {
        lassign $node x y drop
        lassign [pixel $x $y] column row
        set step [expr {$worst > 0 ? int(255 * $drop / $worst) : 0}]
        for {set y0 [expr {$row - 1}]} {$y0 < $row - 1 + $dot} {incr y0} {
            for {set x0 [expr {$column - 1}]} {$x0 < $column - 1 + $dot} {incr x0} {
                if {$x0 < 0 || $x0 >= $width || $y0 < 0 || $y0 >= $height} continue
                set key [expr {$y0 * $width + $x0}]
                if {![info exists raster($key)] || $raster($key) < $step} { set raster($key) $step }
            }
        }
    }
    set bar 14
    set pixels {}
    for {set key 0} {$key < $width * $height} {incr key} {
        lappend pixels {*}[expr {[info exists raster($key)] ? [lindex $palette $raster($key)] : {238 238 238}}]
    }
    set strip {}
    for {set column 0} {$column < $width} {incr column} { lappend strip {*}[lindex $palette [expr {255 * $column / ($width - 1)}]] }
    for {set row 0} {$row < $bar} {incr row} { lappend pixels {*}$strip }
    file mkdir $work
    set raw $work/$name.ppm
    set channel [open $raw wb]
    puts -nonewline $channel "P6\n$width [expr {$height + $bar}]\n255\n"
    puts -nonewline $channel [binary format c* $pixels]
    close $channel

    # block outlines, worst point and labels
    set top 44
    set draw [list -fill none -stroke gray35 -strokewidth 1]
    foreach box $blocks {
        lassign [pixel {*}[lrange $box 0 1]] x0 y0
        lassign [pixel {*}[lrange $box 2 3]] x1 y1
        lappend draw -draw "rectangle $x0,[expr {$y0 + $top}] $x1,[expr {$y1 + $top}]"
    }
    lassign [pixel {*}$worst_at] wx wy
    incr wy $top
    lappend draw -stroke black -strokewidth 2 -draw "circle $wx,$wy [expr {$wx + 7}],$wy" \
        -draw "line [expr {$wx - 11}],$wy [expr {$wx + 11}],$wy" -draw "line $wx,[expr {$wy - 11}] $wx,[expr {$wy + 11}]"
    set label [format "worst %.2f mV (%.2f%%) at (%.1f, %.1f) um" [expr {$worst * 1e3}] $pct {*}$worst_at]
    set title "[$block getName] $name static drop at $basis[expr {$run eq "" ? "" : ", run $run"}]"
    set scale_y [expr {$top + $height + $bar + 4}]
    set png [format $maps $name]
    file mkdir [file dirname $png]
    if {[catch {exec magick $raw -background white -gravity north -splice 0x$top -gravity south -splice 0x22 \
            -gravity northwest {*}$draw -stroke none -fill black -font DejaVu-Sans -pointsize 13 \
            -annotate +6+4 $title -pointsize 11 -annotate +6+24 $note \
            -annotate +[expr {min($wx + 12, $width - 260)}]+[expr {max($wy - 22, $top)}] $label \
            -annotate +2+$scale_y "0 mV" \
            -gravity northeast -annotate +2+$scale_y [format "%.2f mV (%.2f%% of %.2f V)" [expr {$worst * 1e3}] $pct $volts] \
            -strip +dither -colors 96 PNG8:$png} message]} {
        fail "magick could not write $png: $message"
    }
    file delete $raw
    set bytes [file size $png]
    if {$bytes > $size_limit} { fail "$png has $bytes bytes, more than $size_limit" }
    puts [format "ir_map: %-8s worst %.2f mV (%.2f%%) at %s (%.1f, %.1f), %d nodes, %s %d bytes" \
        $name [expr {$worst * 1e3}] $pct $worst_node {*}$worst_at [llength $nodes] $png $bytes]
    lappend results $name
}
puts "ir_map: maps of [join $results {, }] written"
