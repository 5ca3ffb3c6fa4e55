# Splits the loads of every signal net with more than limit of them into groups by position, each
# behind a buffer at the group's centre. repair_design left such a net alone in run 008 (124 loads
# on one NOR2x2), so this runs ahead of the tree.
proc split_fanout {limit buffer} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set loads {}
        set driven 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
            }
        }
        if {!$driven || $clock || [llength $loads] <= $limit} continue
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        if {$groups > $limit} {
            error "split_fanout: [$net getName] has [llength $loads] loads, more than one level of buffers serves"
        }
        set keyed [lmap iterm $loads { list {*}[[$iterm getInst] getLocation] $iterm }]
        set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set net_name [$net getName]
        for {set group 0} {$group < $groups} {incr group} {
            set part [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0
            set y 0
            set pins {}
            foreach iterm $part {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set location [list [ord::dbu_to_microns [expr {$x / [llength $part]}]] [ord::dbu_to_microns [expr {$y / [llength $part]}]]]
            insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $pins -location $location \
                -buffer_name fanout_split_${split}_$group -net_name fanout_split_${split}_$group
        }
        puts "split_fanout: $net_name, [llength $loads] loads in $groups groups"
        incr split
    }
    return $split
}
