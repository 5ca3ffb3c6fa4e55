# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its
# own name with the same nets, because odb swaps only masters with equal pins.
proc scan_swap {scan_enable excluded} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
        set name [$inst getName]
        if {$name in $excluded} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        incr count
    }
    puts "scan: $count flops replaced by scan flops"
    return $count
}

# synchroniser stages: the wrapper's first stage (stage_1) and the flop that it feeds, through the
# inverter that a QN output needs
proc synchroniser_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]] || ![string match */stage_1* [$inst getName]]} continue
        lappend found [$inst getName]
        set nets [list [[$inst findITerm QN] getNet]]
        foreach iterm [[lindex $nets 0] getITerms] {
            if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[string match DFFHQN* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$load getName]
                }
            }
        }
    }
    return $found
}

# the port that a clock net comes from, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [[[$iterm getInst] findITerm CLK] getNet]]
        }
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            return [clock_port [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

proc scan_flops {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} { lappend flops $inst }
    }
    return $flops
}

# Flops are taken in stripes across a path, down one stripe and up the next, so that every link of a
# chain stays inside a stripe or steps into the next one. Each entry is {position y flop}.
proc scan_order {keyed stripe} {
    set entries {}
    foreach entry $keyed {
        lassign $entry position y flop
        set column [expr {int(floor(double($position) / $stripe))}]
        lappend entries [list $column [expr {$column % 2 == 0 ? -$y : $y}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}

set ::scan_chains {}

proc scan_stitch {input output flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $input] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The output port leaves its tie cell for the last flop, through a port buffer, so that no logic
    # hangs on the port net; a tie cell left without loads goes.
    set port [$block findBTerm $output]
    set port_buffer {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer ne {}} {
        set buffer_input [$port_buffer findITerm A]
        set tie [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        # ports that were tied when the flow buffered the others get a buffer of their own here
        set tie [$port getNet]
        $port disconnect
        set name [regsub -all {\W+} $output _]
        set net [odb::dbNet_create $block ${name}_port]
        $port connect $net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_port_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        global_connect
    }
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
    puts "scan: $input to $output through [llength $flops] flops"

    # the chain definition, scan input to output, for the shift simulation and for test
    lappend ::scan_chains [list $input $output {*}[lmap flop $flops { $flop getName }]]
    set file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
    foreach chain $::scan_chains {
        puts $file $chain
    }
    close $file
}
