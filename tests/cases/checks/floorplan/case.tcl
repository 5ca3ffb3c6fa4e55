set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_DB)
lassign $::env(CASE_DIE) die_width die_height
lassign $::env(CASE_CORE) core_lx core_ly core_ux core_uy
set target $::env(CASE_UTILISATION)
set stage $::env(CASE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
set netlist [file rootname $out].v
set channel [open $netlist w]
puts $channel "module dmsr_tile (input clk);\nendmodule"
close $channel
read_verilog $netlist
link_design dmsr_tile
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_lx $core_ly $core_ux $core_uy" -site asap7sc7p5t

# macros and cells up to the utilisation asked for, all at the south-west corner of the core
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set core [$block getCoreArea]
set wanted [expr {$target / 100.0 * [um [$core dx]] * [um [$core dy]]}]
set x [$core xMin]
set y [$core yMin]
set filled 0.0
set count 0
foreach {name step} {fakeram_256x64 1 DFFHQNx3_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 0} {
    set master [$db findMaster $name]
    while {$filled + [area $master] <= $wanted + ($step ? 0 : [area $master] / 2)} {
        set inst [odb::dbInst_create $block $master cell_$count]
        $inst setLocation $x $y
        $inst setPlacementStatus [expr {[$master isBlock] ? "FIRM" : "PLACED"}]
        set filled [expr {$filled + [area $master]}]
        incr count
        if {[$master isBlock] && $filled + [area $master] > $wanted / 2} break
    }
}

# a routed database holds wires
if {$stage eq "routed"} {
    set net [odb::dbNet_create $block wired]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$db getTech] findLayer M2] ROUTED
    $encoder addPoint [expr {$x + 1000}] [expr {$y + 1000}]
    $encoder addPoint [expr {$x + 5000}] [expr {$y + 1000}]
    $encoder end
}
write_db $out
puts [format "floorplan case: %d instances, %.2f%% of the core, %s" $count [expr {100.0 * $filled / ([um [$core dx]] * [um [$core dy]])}] $stage]
