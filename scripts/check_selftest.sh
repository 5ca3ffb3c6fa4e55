#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/checks
log=build/checks/selftest
rm -rf "$log"
mkdir -p "$log"
passed=0
failed=0

# expect NAME pass|fail PATTERN COMMAND...
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    "$@" >"$log/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$log/$name.log")
    if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -qE "$pattern" "$log/$name.log"; then
        echo "ok   $name: $verdict"
        passed=$((passed + 1))
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qE "$pattern" "$log/$name.log"; then
        echo "ok   $name: failed as expected: $(grep -m 1 -E "$pattern" "$log/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected $outcome with /$pattern/, exit $status: $verdict"
        failed=$((failed + 1))
    fi
}

# clamps
clamps="python3 scripts/check_clamps.py $cases/clamps/top.v"
expect clamps-good pass '^check_clamps: PASS \(1048 of 1048' $clamps $cases/clamps/good.v
expect clamps-bypass fail 'miss u_tile_0\.scan_out\[1\]: reaches port clamped_0\[130\]' $clamps $cases/clamps/bypass.v
expect clamps-fanout fail 'miss u_tile_0\.m_blk_valid\[0\]: drives 2 cells' $clamps $cases/clamps/fanout.v
expect clamps-buffer fail 'miss u_tile_0\.cfg_err\[3\]: drives BUFx2 .*not an AND/OR clamp' $clamps $cases/clamps/buffer.v
expect clamps-enable fail 'scan_out\[1\]: clamp .* takes tile output u_tile_0\.cfg_ready\[0\] as its enable' $clamps $cases/clamps/enable.v
expect clamps-rail fail 'enable does not depend on tile_pwr_ok' $clamps $cases/clamps/rail.v
expect clamps-behavioural fail "unsupported statement 'always'" $clamps $cases/clamps/behavioural.v
expect clamps-missing fail '^check_clamps: FAIL \(cannot read' python3 scripts/check_clamps.py $cases/clamps/absent.v

# threshold flavours
vt="python3 scripts/check_vt.py $cases/vt/lanes.v"
expect vt-good pass '^check_vt: PASS \(SLVT 16\.7% of 12 cells' $vt $cases/vt/good.v
expect vt-lanes fail '^check_vt: FAIL \(SLVT 33\.3% of 18 cells' $vt $cases/vt/lanes_three.v
expect vt-flavour fail 'BUFx2_ASAP7_75t_X, which is no kit cell' $vt $cases/vt/flavour.v
expect vt-missing fail '^check_vt: FAIL \(cannot read' python3 scripts/check_vt.py $cases/vt/absent.v

# hand-off, on one-line placeholder views written here, so that no view file is committed
mkdir -p "$log/handoff"
for tree in good missing source; do
    for view in dmsr_top/final.{gds,v,spef,sdc} dmsr_tile/final.{gds,v,spef,sdc} \
        dmsr_tile/abstract/dmsr_tile.lef dmsr_tile/abstract/dmsr_tile_{slow,typical,fast}.lib; do
        mkdir -p "$(dirname "$log/handoff/$tree/$view")"
        echo "placeholder $view" > "$log/handoff/$tree/$view"
    done
done
rm "$log/handoff/missing/dmsr_top/final.spef"
expect handoff-good pass '^handoff: 18 files and MANIFEST in .* \(run 017, commit [0-9a-f]{40}' \
    scripts/handoff.sh $log/handoff/good 017
expect handoff-manifest pass '^20 ' wc -l $log/handoff/good/handoff/MANIFEST
expect handoff-missing fail '^handoff: FAIL \(missing .*/missing/dmsr_top/final\.spef\)' \
    scripts/handoff.sh $log/handoff/missing 017
expect handoff-source fail 'dmsr_tile/func\.sdc leaves a source of an unknown file: source flow/dmsr_tile/clocks\.sdc\)' \
    env HANDOFF_FLOW=$cases/handoff/flow scripts/handoff.sh $log/handoff/source 017

# static drop at 1.25 times the workload
openroad="openroad -exit -no_init -no_splash -threads 1"
ir="env LEVEL=dmsr_tile ODB=$log/ir/block.odb OUT=$log/ir SOURCES=$cases/ir/sources.toml"
mkdir -p "$log/ir"
expect ir-block pass 'Inserting grid: block' env BLOCK_ODB=$log/ir/block.odb $openroad $cases/ir/block.tcl
expect ir-good pass '^ir_scaled: PASS \(dmsr_tile worst 0\.35% of 0\.75%\)' \
    $ir POWER_DIR=$cases/ir/normal $openroad scripts/ir_scaled.tcl

# drop maps from the voltages that the run above wrote
map="env ODB=$log/ir/block.odb NETS=VDD IR_MAPS=$log/ir/map_%s.png IR_MAP_WORK=$log/ir"
expect ir-map-good pass '^ir_map: VDD +worst [0-9.]+ mV \(0\.35%\) .*map_VDD\.png' \
    $map IR_VOLTAGES=$log/ir/dmsr_tile.%s.voltage.csv $openroad scripts/ir_map.tcl
mkdir -p "$log/ir/unread"
{ cat "$log/ir/dmsr_tile.VDD.voltage.csv"; echo "FILLER_9,VDD,M1,4.0,2.4"; } > "$log/ir/unread/dmsr_tile.VDD.voltage.csv"
expect ir-map-unread fail '^ir_map: FAIL \(unread line in .*: FILLER_9,VDD,M1,4\.0,2\.4\)' \
    $map IR_VOLTAGES=$log/ir/unread/dmsr_tile.%s.voltage.csv $openroad scripts/ir_map.tcl
expect ir-map-missing fail '^ir_map: FAIL \(no voltage file .*absent/dmsr_tile\.VDD\.voltage\.csv' \
    $map IR_VOLTAGES=$log/ir/absent/dmsr_tile.%s.voltage.csv $openroad scripts/ir_map.tcl
expect ir-hot fail '^ir_scaled: FAIL \(dmsr_tile worst 1[0-9]\.[0-9]+% of 0\.75%\)' \
    $ir POWER_DIR=$cases/ir/hot $openroad scripts/ir_scaled.tcl
expect ir-no-points fail 'ir_scaled: FAIL \(.*empty\.toml gives no source point for VDD\)' \
    $ir POWER_DIR=$cases/ir/normal SOURCES=$cases/ir/empty.toml $openroad scripts/ir_scaled.tcl
expect ir-no-run fail 'ir_scaled: FAIL \(no power table \(run signoff on the level first\)' \
    $ir POWER_DIR=$cases/ir/absent $openroad scripts/ir_scaled.tcl

# four-state runs
expect xstate-tile-reset fail 'xstate tile: cycle [0-9]+ unknown: .*m_blk_last=x' \
    scripts/xstate/run.sh --replace $cases/xstate/tx_flags_without_reset.sv tile
expect xstate-unclamped fail 'xstate top forced: cycle [0-9]+ unknown data output' \
    scripts/xstate/run.sh --replace $cases/xstate/isolation_scan_unclamped.sv top-forced
expect xstate-initial fail '^xstate: FAIL \(initial values in the RTL\)' \
    scripts/xstate/run.sh --replace $cases/xstate/sync_initial_value.sv top-reset
expect xstate-timeout fail '^xstate tile: time-out' env XSTATE_TIMEOUT=3 scripts/xstate/run.sh tile
expect xstate-design pass '^xstate: PASS \(4 runs\)' scripts/xstate/run.sh

# scan shift
shift_run="env SCAN_SHIFT_WORK=$log/scan_shift scripts/scan_shift/run.sh tile"
expect scan-shift-good pass '^scan_shift: PASS \(2 chains, 9 flops\)' \
    $shift_run $cases/scan_shift/good.v $cases/scan_shift/good.txt
expect scan-shift-swapped fail '^chain 0: FAIL, 5 flops, .*first at position 1 .*u_rx/count\[2\]' \
    $shift_run $cases/scan_shift/good.v $cases/scan_shift/swapped.txt
expect scan-shift-cut fail '^chain 0: FAIL, 5 flops, .*first at position 2 .*u_rx/count\[2\]' \
    $shift_run $cases/scan_shift/cut.v $cases/scan_shift/good.txt
expect scan-shift-short fail 'scan_out.* multiple combinational drivers' \
    $shift_run $cases/scan_shift/short.v $cases/scan_shift/good.txt
expect scan-shift-four-state fail '^chain 1: FAIL, 4 flops, loads match, [0-9]+ scan out bits differ' \
    env SCAN_SHIFT_SIMULATOR=icarus $shift_run $cases/scan_shift/short.v $cases/scan_shift/good.txt
expect scan-shift-unparsed fail 'unparsed\.txt:1: cannot parse the line' \
    $shift_run $cases/scan_shift/good.v $cases/scan_shift/unparsed.txt
expect scan-shift-missing fail '^scan_shift: FAIL \(cannot read .*absent\.txt\)' \
    $shift_run $cases/scan_shift/good.v $cases/scan_shift/absent.txt

# four-state reload run, on the RTL top because CI has no top netlist
expect xstate-reload-rail fail 'xstate reload: cycle [0-9]+ in power-up: unknown output' \
    scripts/xstate/reload.sh --rtl --replace $cases/xstate/isolation_open_on_rail.sv
expect xstate-reload-netlist fail '^xstate reload: FAIL \(missing tests/cases/checks/xstate/absent\.v\)' \
    scripts/xstate/reload.sh --netlist $cases/xstate/absent.v
expect xstate-reload-case fail '^xstate reload: FAIL \(missing tests/cases/checks/xstate/absent/meta\.hex\)' \
    scripts/xstate/reload.sh --rtl --case $cases/xstate/absent
expect xstate-reload-timeout fail '^xstate reload: time-out' env XSTATE_TIMEOUT=5 scripts/xstate/reload.sh --rtl

# channels of the top floorplan
kit_lef=$FLOW_HOME/platforms/asap7/lef
channels="env CHANNELS_LEF=$kit_lef/asap7_tech_1x_201209.lef:$kit_lef/asap7sc7p5t_28_R_1x_220121a.lef:$cases/channels/dmsr_tile.lef"
expect channels-good pass '^check_channels: PASS \(10 channels and 12 margins, widest 12\.000 um' \
    $channels CHANNELS_DEF=$cases/channels/good.def $openroad scripts/check_channels.tcl
expect channels-wide fail '^FAIL channel u_tile_1 east +12\.500 um to u_tile_2' \
    $channels CHANNELS_DEF=$cases/channels/wide.def $openroad scripts/check_channels.tcl
expect channels-overlap fail '^FAIL overlap u_tile_4 +overlaps u_tile_5 by 8\.000' \
    $channels CHANNELS_DEF=$cases/channels/overlap.def $openroad scripts/check_channels.tcl
expect channels-seven fail '^FAIL tiles +7 instances of dmsr_tile' \
    $channels CHANNELS_DEF=$cases/channels/seven.def $openroad scripts/check_channels.tcl
expect channels-missing fail '^FAIL input +cannot read' \
    env CHANNELS_DB=$cases/channels/absent.odb $openroad scripts/check_channels.tcl

# tile utilisation and outline, on databases of macros and cells alone
mkdir -p "$log/floorplan"
new_outline=("170.640 106.920" "2.160 2.160 168.480 104.760")
old_outline=("169.344 108.000" "2.160 2.160 167.184 105.840")
floorplan_case() {
    local name=$1 stage=$2 utilisation=$3 die=$4 core=$5
    expect floorplan-case-$name pass '^floorplan case: ' env CASE_DB=$log/floorplan/$name.odb CASE_STAGE=$stage \
        CASE_UTILISATION=$utilisation CASE_DIE="$die" CASE_CORE="$core" $openroad $cases/floorplan/case.tcl
}
floorplan="env FLOORPLAN_OUTLINE_ONLY=1"
floorplan_case routed routed 53.0 "${new_outline[@]}"
expect floorplan-routed pass '^ok +utilisation +53\.0[0-9]% of 17064 um2 .*routed, target 53' \
    $floorplan FLOORPLAN_DB=$log/floorplan/routed.odb $openroad scripts/check_floorplan.tcl
expect floorplan-aspect pass '^ok +aspect +1\.596:1 .*die 170\.640 x 106\.920 um' \
    $floorplan FLOORPLAN_DB=$log/floorplan/routed.odb $openroad scripts/check_floorplan.tcl
floorplan_case routed_high routed 54.44 "${new_outline[@]}"
expect floorplan-routed-high fail '^FAIL utilisation +54\.4[0-9]% of 17064 um2 .*routed, target 53' \
    $floorplan FLOORPLAN_DB=$log/floorplan/routed_high.odb $openroad scripts/check_floorplan.tcl
# a die of 1.568:1, whose core reads 1.592:1
floorplan_case old_outline routed 53.0 "${old_outline[@]}"
expect floorplan-aspect-old fail '^FAIL aspect +1\.568:1 .*die 169\.344 x 108\.000 um' \
    $floorplan FLOORPLAN_DB=$log/floorplan/old_outline.odb $openroad scripts/check_floorplan.tcl
floorplan_case placed global 51.12 "${new_outline[@]}"
expect floorplan-placed pass '^ok +utilisation +51\.12% of 17064 um2 .*global placement, band 50\.6[0-9] to 51\.6[0-9] from run 032' \
    $floorplan FLOORPLAN_DB=$log/floorplan/placed.odb $openroad scripts/check_floorplan.tcl
# placed area that run 032's growth takes to run 027's routed 54.44%
floorplan_case placed_high global 52.56 "${new_outline[@]}"
expect floorplan-placed-high fail '^FAIL utilisation +52\.56% of 17064 um2 .*global placement, band 50\.6[0-9] to 51\.6[0-9] from run 032' \
    $floorplan FLOORPLAN_DB=$log/floorplan/placed_high.odb $openroad scripts/check_floorplan.tcl
floorplan_case placed_low global 50.12 "${new_outline[@]}"
expect floorplan-placed-low fail '^FAIL utilisation +50\.12% of 17064 um2 .*global placement, band' \
    $floorplan FLOORPLAN_DB=$log/floorplan/placed_low.odb $openroad scripts/check_floorplan.tcl
expect floorplan-listed pass '^miss +aspect +1\.568:1 .*\(listed in signoff/pending\)' \
    $floorplan FLOORPLAN_LISTED=aspect FLOORPLAN_DB=$log/floorplan/old_outline.odb $openroad scripts/check_floorplan.tcl
expect floorplan-listed-met fail '^FAIL aspect +listed as a miss, but it was not missed' \
    $floorplan FLOORPLAN_LISTED=aspect FLOORPLAN_DB=$log/floorplan/routed.odb $openroad scripts/check_floorplan.tcl
expect floorplan-missing fail '^FAIL database +.*absent\.odb is missing' \
    $floorplan FLOORPLAN_DB=$cases/floorplan/absent.odb $openroad scripts/check_floorplan.tcl

# flat timing
mkdir -p "$log/flat"
for level in dmsr_tile dmsr_top; do
    expect flat-route-$level pass 'Complete detail routing' \
        env ROUTE_LEVEL=$level ROUTED_DIR=$log/flat $openroad $cases/flat/route.tcl
done
sta="sta -no_init -no_splash -exit scripts/flat_timing.tcl"
flat="env FLAT_TILE_DB=$log/flat/dmsr_tile.odb FLAT_TOP_DB=$log/flat/dmsr_top.odb FLAT_BUILD=$log/flat FLAT_SDC=$cases/flat/func.sdc"
expect flat-slow pass '^flat_timing slow: PASS' $flat FLAT_CORNER=slow $sta
expect flat-fast pass '^flat_timing fast: PASS' $flat FLAT_CORNER=fast $sta
mkdir -p "$log/flat/partial"
cp "$log/flat/dmsr_tile.v" "$log/flat/dmsr_tile.spef" "$log/flat/dmsr_top.v" "$log/flat/partial/"
awk '/^\*D_NET/ { nets++ } nets < 2' "$log/flat/dmsr_top.spef" > "$log/flat/partial/dmsr_top.spef"
expect flat-unannotated fail '^FAIL [0-9]+ drivers without parasitics' $flat FLAT_INPUTS=$log/flat/partial $sta
expect flat-setup fail '^FAIL setup slack -[0-9.]+ ps at the slow corner' $flat FLAT_SDC=$cases/flat/short_period.sdc $sta
expect flat-hold-fast fail '^FAIL hold slack -[0-9.]+ ps at the fast corner' $flat FLAT_CORNER=fast FLAT_SDC=$cases/flat/long_hold.sdc $sta
# make's goal times both corners, and fails when one fails: this period misses setup at slow alone
expect flat-make fail '^flat_timing fast: PASS' env FLAT_INPUTS=$log/flat FLAT_SDC=$cases/flat/slow_setup.sdc \
    make --no-print-directory -o tile-eco -o top-eco flat-timing
expect flat-unrouted fail '^FAIL writing the dmsr_top netlist and parasitics failed' \
    $flat FLAT_TOP_DB=$log/flat/dmsr_top.placed.odb FLAT_BUILD=$log/flat/unrouted $sta
expect flat-unextracted fail '^FAIL no parasitics for u_tile_7' $flat FLAT_INPUTS=$cases/flat/good $sta
expect flat-unlinked fail '^FAIL 8 cells without a library cell, first u_tile_0/inverter' $flat FLAT_INPUTS=$cases/flat/unlinked $sta

# the tile's view against flat timing, on the same levels
mkdir -p "$log/abstract"
expect abstract-view pass 'dmsr_tile_fast\.lib written' env VIEW_DIR=$log/flat VIEW_CORNER=fast $openroad $cases/abstract/view.tcl
abstract="$flat ABSTRACT_CORNER=fast ABSTRACT_THREADS=1 ABSTRACT_OUT=$log/abstract"
check="sta -no_init -no_splash -exit scripts/abstract_check.tcl"
expect abstract-good pass '^abstract_check fast: PASS \(hold, 18 endpoints' $abstract ABSTRACT_VIEW=$log/flat/dmsr_tile_fast.lib $check
awk '/timing_type : hold_rising/ { hold = 2 }
    hold && /values\(/ { match($0, /[-0-9.]+/); $0 = substr($0, 1, RSTART - 1) (substr($0, RSTART, RLENGTH) - 40) substr($0, RSTART + RLENGTH); hold-- }
    { print }' "$log/flat/dmsr_tile_fast.lib" > "$log/abstract/dmsr_tile_fast.lib"
expect abstract-doctored fail '^abstract_check fast: FAIL \(hold, 18 endpoints, .*the largest at u_tile_[0-7]/d\)' \
    $abstract ABSTRACT_VIEW=$log/abstract/dmsr_tile_fast.lib $check
# With the top's own ports tightened, the worst hold endpoints of the whole top are paths of the top
# alone; a view whose clocked output is 40 ps late must still fail, at a register behind a tile.
expect abstract-top-first pass '^abstract_check fast: PASS \(hold, 4 endpoints, 2 of them at a tile input or behind a tile' \
    $abstract FLAT_SDC=$cases/abstract/top_first.sdc ABSTRACT_PATHS=2 ABSTRACT_VIEW=$log/flat/dmsr_tile_fast.lib $check
awk '/timing_type : rising_edge/ { edge = 1 } /timing_type : / && !/rising_edge/ { edge = 0 }
    /cell_rise\(|cell_fall\(/ { delay = 1 } /transition\(/ { delay = 0 }
    edge && delay && /values\(/ { line = $0; out = ""
        while (match(line, /[0-9][0-9.]*/)) { out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 40); line = substr(line, RSTART + RLENGTH) }
        $0 = out line }
    { print }' "$log/flat/dmsr_tile_fast.lib" > "$log/abstract/late_output_fast.lib"
expect abstract-late-output fail '^abstract_check fast: FAIL \(hold, 6 endpoints, 4 of them .*the largest at capture_[0-7]/D\)' \
    $abstract FLAT_SDC=$cases/abstract/top_first.sdc ABSTRACT_PATHS=2 ABSTRACT_VIEW=$log/abstract/late_output_fast.lib $check
expect abstract-empty fail '^abstract_check fast: FAIL \(1 failed: no endpoint compared\)' \
    $abstract ABSTRACT_VIEW=$log/flat/dmsr_tile_fast.lib ABSTRACT_PATHS=0 $check
expect abstract-missing fail '^abstract_check fast: FAIL \(1 failed: the view session failed .*cannot read .*absent\.lib' \
    $abstract ABSTRACT_VIEW=$log/abstract/absent.lib $check
# the view as the flow writes it: input checks as tables over the input slew, joined from one model a
# slew; a model whose clocked output differs from the others must stop the join
expect abstract-tables pass '^view_tables: 4 check tables, 4 clocked arc tables, 0 combinational arc tables and 4 insertion values at 30 ps of clock slew over 20 models' \
    env VIEW_DIR=$log/flat $openroad $cases/abstract/tables.tcl
expect abstract-tables-good pass '^abstract_check fast: PASS \(hold, 18 endpoints' \
    $abstract ABSTRACT_VIEW=$log/flat/dmsr_tile_fast_tables.lib $check
expect abstract-tables-clocked fail 'view_tables: .*_tables\.lib\.5\.20 differs at line [0-9]+ in a rising_edge arc, which follows the clock slew only' \
    env VIEW_DIR=$log/flat VIEW_DOCTOR=1 $openroad $cases/abstract/tables.tcl

# clock report
mkdir -p "$log/clocks"
for level in dmsr_tile dmsr_top; do
    expect clocks-route-$level pass 'Complete detail routing' \
        env ROUTE_LEVEL=$level ROUTED_DIR=$log/clocks $openroad $cases/clocks/route.tcl
done
clocks="env CLOCK_DB=$log/clocks/dmsr_tile.odb"
expect clocks-tile pass '^clock_report dmsr_tile slow: PASS \(clk mean [0-9.]+ ps' \
    $clocks CLOCK_SDC=$cases/clocks/func.sdc $openroad scripts/clock_report.tcl
expect clocks-tile-fast pass '^clk +fast +[0-9]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$' \
    $clocks CLOCK_CORNER=fast CLOCK_SDC=$cases/clocks/func.sdc $openroad scripts/clock_report.tcl
expect clocks-no-sinks fail '^FAIL clock ring_clk reaches no register' \
    $clocks CLOCK_SDC=$cases/clocks/no_sinks.sdc $openroad scripts/clock_report.tcl
expect clocks-missing fail '^FAIL no clock clk in' \
    $clocks CLOCK_SDC=$cases/clocks/renamed.sdc $openroad scripts/clock_report.tcl
expect clocks-unrouted fail '^FAIL .*dmsr_tile\.placed\.odb has no routed nets to extract' \
    env CLOCK_DB=$log/clocks/dmsr_tile.placed.odb CLOCK_SDC=$cases/clocks/func.sdc $openroad scripts/clock_report.tcl
expect clocks-unannotated fail '^FAIL 5 drivers without parasitics, first clk' \
    $clocks CLOCK_SDC=$cases/clocks/func.sdc CLOCK_SPEF=$cases/clocks/input_only.spef $openroad scripts/clock_report.tcl
top="env CLOCK_LEVEL=dmsr_top CLOCK_DB=$log/clocks/dmsr_top.odb CLOCK_SDC=$cases/clocks/top/func.sdc"
expect clocks-top pass 'tile registers against the mean of the top.s clk registers: \+25[0-9]\.[0-9] to \+25[0-9]\.[0-9] ps at the slow corner' \
    $top CLOCK_VIEW=$cases/clocks/top/dmsr_tile_slow.lib $openroad scripts/clock_report.tcl
expect clocks-top-view fail '^FAIL .*dmsr_tile_placed\.lib gives no clock insertion for clk' \
    $top CLOCK_VIEW=$cases/clocks/top/dmsr_tile_placed.lib $openroad scripts/clock_report.tcl

# tile_pwr_ok timing
mkdir -p "$log/pwr_ok"
for design in dmsr_top masked_set; do
    expect pwr-ok-route-$design pass 'Complete detail routing' \
        env ROUTE_NETLIST=$cases/pwr_ok/$design.v ROUTED_DIR=$log/pwr_ok $openroad $cases/pwr_ok/route.tcl
done
pwr_ok="env PWR_OK_VIEW=$cases/clocks/top/dmsr_tile_slow.lib PWR_OK_SDC=$cases/pwr_ok/top.sdc PWR_OK_DB=$log/pwr_ok/dmsr_top.odb PWR_OK_CLAMPS=2"
rail_pin='u_power_ctrl/rail_fall/SETN'
for corner in slow fast; do
    expect pwr-ok-$corner pass "^pwr_ok_timing $corner: PASS \(2 clamps, bound slack [0-9.]+ ps at u_merge/word\[[01]\]/D, recovery [0-9.]+ ps at $rail_pin, removal [0-9.]+ ps at $rail_pin\)" \
        $pwr_ok PWR_OK_CORNER=$corner $openroad scripts/pwr_ok_timing.tcl
done
expect pwr-ok-masked-set fail '^FAIL no register of u_power_ctrl has an asynchronous pin that follows tile_pwr_ok' \
    $pwr_ok PWR_OK_DB=$log/pwr_ok/masked_set.odb $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-bound fail '^FAIL tile_pwr_ok to u_merge/word\[[01]\]/D misses its bound' \
    $pwr_ok PWR_OK_SDC=$cases/pwr_ok/short_bound.sdc $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-excluded fail '^FAIL 1 clamp enable pins have no timed path from tile_pwr_ok' \
    $pwr_ok PWR_OK_SDC=$cases/pwr_ok/clamp_excluded.sdc $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-unbounded fail '^FAIL the worst path from tile_pwr_ok to .* has no maximum delay' \
    $pwr_ok PWR_OK_SDC=$cases/pwr_ok/unbounded.sdc $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-release fail "FAIL \(2 failed: recovery at $rail_pin misses by [0-9.]+ ps; removal at $rail_pin misses by" \
    $pwr_ok PWR_OK_SDC=$cases/pwr_ok/late_release.sdc $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-clamps fail '^pwr_ok_timing slow: FAIL \(1 failed: tile_pwr_ok reaches 2 clamps, not 1048; 2 clamps, bound slack' \
    $pwr_ok PWR_OK_CLAMPS= $openroad scripts/pwr_ok_timing.tcl
expect pwr-ok-missing fail '^FAIL cannot read .*absent\.odb' \
    $pwr_ok PWR_OK_DB=$cases/pwr_ok/absent.odb $openroad scripts/pwr_ok_timing.tcl
awk '/^\*D_NET/ { nets++ } nets < 2' "$log/pwr_ok/dmsr_top.spef" > "$log/pwr_ok/partial.spef"
expect pwr-ok-unannotated fail '^FAIL [0-9]+ nets between tile_pwr_ok and the clamps have no parasitics' \
    $pwr_ok PWR_OK_SPEF=$log/pwr_ok/partial.spef $openroad scripts/pwr_ok_timing.tcl

if [ $failed -ne 0 ]; then
    echo "check_selftest: FAIL ($failed of $((passed + failed)) cases, logs in $log)"
    exit 1
fi
echo "check_selftest: PASS ($passed cases)"
