#!/bin/sh
# usage: tests/run_lane_forward.sh [seeds]
# Runs tests/lanes/lane_forward_random.sv on dmsr_lane_forward for seeds 1 to N (100 by default), then
# on a copy in which a leading lane may take any beat in a round of lane 0, where some seed must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
seeds=${1:-100}
work=$root/build/model/lanes
rm -rf "$work"
mkdir -p "$work/bad"
status=0

build() {
    verilator --binary --timing -Wno-fatal -j 2 --top-module lane_forward_random -Mdir "$1" \
        "$root/tests/lanes/lane_forward_random.sv" "$2" > "$1.log" 2>&1
}

# seeds on the RTL
if build "$work/good" "$root/rtl/top/dmsr_lane_forward.sv"; then
    failed=0
    seed=1
    while [ "$seed" -le "$seeds" ]; do
        "$work/good/Vlane_forward_random" +seed=$seed > "$work/seed_$seed.log" 2>&1
        if [ $? -ne 0 ] || ! grep -q "^LANES PASS" "$work/seed_$seed.log"; then
            echo "FAIL lanes seed $seed (log $work/seed_$seed.log)"
            grep -E "ERROR|FAIL" "$work/seed_$seed.log" | head -5
            failed=$((failed + 1))
        fi
        seed=$((seed + 1))
    done
    if [ "$failed" -eq 0 ]; then
        echo "PASS lanes: $seeds seeds"
    else
        status=1
    fi
else
    echo "FAIL lanes: build (log $work/good.log)"
    status=1
fi

# bad input: the lead bound taken out
bad=$work/bad/dmsr_lane_forward.sv
sed 's/(lane0_round & ~ahead\[lane\])/lane0_round/' "$root/rtl/top/dmsr_lane_forward.sv" > "$bad"
if cmp -s "$bad" "$root/rtl/top/dmsr_lane_forward.sv"; then
    echo "FAIL lanes bad input: the edit matched nothing"
    status=1
elif build "$work/bad/obj" "$bad"; then
    caught=0
    seed=1
    while [ "$seed" -le 20 ] && [ "$caught" -eq 0 ]; do
        if "$work/bad/obj/Vlane_forward_random" +seed=$seed 2>&1 | grep -q "^LANES FAIL"; then
            caught=$seed
        fi
        seed=$((seed + 1))
    done
    if [ "$caught" -ne 0 ]; then
        echo "PASS lanes bad input: seed $caught fails without the lead bound"
    else
        echo "FAIL lanes bad input: 20 seeds pass without the lead bound"
        status=1
    fi
else
    echo "FAIL lanes bad input: build (log $work/bad/obj.log)"
    status=1
fi

exit $status
