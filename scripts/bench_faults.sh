#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

list=tests/cases/checks/bench/faults.txt
threads=2
only=
usage="use [-j THREADS] [--list FILE] [NAME]"
while [ $# -gt 0 ]; do
    case "$1" in
        -j|--list)
            if [ $# -lt 2 ]; then
                echo "bench faults: FAIL ($1 needs a value; $usage)"
                exit 2
            fi
            [ "$1" = -j ] && threads=$2 || list=$2
            shift 2
            ;;
        -*)
            echo "bench faults: FAIL (unknown option $1; $usage)"
            exit 2
            ;;
        *)
            only=$1
            shift
            ;;
    esac
done
if ! [[ "$threads" =~ ^[1-9][0-9]*$ ]]; then
    echo "bench faults: FAIL (thread count '$threads' is not a positive number)"
    exit 2
fi

# tools and inputs
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in verilator make timeout; do
    if ! command -v $tool >/dev/null; then
        echo "bench faults: FAIL (no $tool on PATH)"
        exit 1
    fi
done
for file in "$list" "$icg_model" tb/dmsr_top_tb.sv sim/fakeram_256x64.v sim/fakeram_256x128.v; do
    if [ ! -f "$file" ]; then
        echo "bench faults: FAIL (missing $file)"
        exit 1
    fi
done

run_limit=${BENCH_FAULTS_TIMEOUT:-300}
build_limit=1800
root=build/checks/bench_faults

trim() {
    local text=$1
    text=${text#"${text%%[![:space:]]*}"}
    text=${text%"${text##*[![:space:]]}"}
    printf '%s' "$text"
}

# Gcc takes many minutes to optimise the bench's main process, which Verilator writes as one function
# in a file of its own of several megabytes, so such files are compiled without optimisation.
build() {
    local work=$1
    local rtl=("$work"/rtl/common/*.sv "$work"/rtl/tile/*.sv "$work"/rtl/top/*.sv)
    timeout $build_limit verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" \
        --cc --main --exe --prefix Vbench --top-module dmsr_top_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 \
        "$icg_model" "${rtl[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v tb/dmsr_top_tb.sv \
        >"$work/build.log" 2>&1 || return 1

    local plain=$work/obj/plain.mk
    : >"$plain"
    local source object
    for source in $(find "$work/obj" -maxdepth 1 -name 'Vbench*.cpp' -size +4M); do
        object=$(basename "${source%.cpp}").o
        printf '%s: private override OPT_FAST = -O0\n' "$object" >>"$plain"
        printf '%s: private override VK_PCH_I_FAST =\n' "$object" >>"$plain"
    done
    timeout $build_limit make -s -C "$work/obj" -f Vbench.mk -f plain.mk -j "$threads" \
        OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >>"$work/build.log" 2>&1 || return 1
    [ -x "$work/obj/bench" ]
}

check() {
    local name=$1 file=$2 line=$3 old=$4 new=$5 run=$6 text=$7
    local work=$root/$name
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"

    if [ ! -f "$work/$file" ]; then
        echo "bench fault $name: FAIL (no RTL file $file)"
        return 1
    fi
    local actual
    actual=$(trim "$(sed -n "${line}p" "$work/$file")")
    if [ "$actual" != "$old" ]; then
        echo "bench fault $name: FAIL ($file line $line reads '$actual', not '$old': the list is stale)"
        return 1
    fi
    NEW_TEXT=$new awk -v target="$line" \
        'NR == target { match($0, /^[ \t]*/); print substr($0, 1, RLENGTH) ENVIRON["NEW_TEXT"]; next } { print }' \
        "$work/$file" >"$work/$file.new"
    mv "$work/$file.new" "$work/$file"

    if ! build "$work"; then
        echo "bench fault $name: FAIL (the bench does not build, see $work/build.log)"
        return 1
    fi

    local log=$work/run.log
    timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 "+test=$run" +period_ns=1 >"$log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        echo "bench fault $name: FAIL (time-out after $run_limit s in +test=$run, see $log)"
        return 1
    fi
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        echo "bench fault $name: FAIL (+test=$run passes on the changed RTL, see $log)"
        return 1
    fi
    if ! grep -q '^BENCH FAIL' "$log"; then
        echo "bench fault $name: FAIL (+test=$run ended with exit $status and no verdict, see $log)"
        return 1
    fi
    local message
    message=$(grep -m 1 -F -- "$text" "$log")
    if [ -z "$message" ]; then
        echo "bench fault $name: FAIL (+test=$run fails without '$text': $(grep -m 1 '^ERROR' "$log"), see $log)"
        return 1
    fi
    echo "bench fault $name: caught ($message)"
}

# the list
checked=0
failed=0
number=0
while IFS= read -r entry <&3 || [ -n "$entry" ]; do
    number=$((number + 1))
    [ -z "$(trim "$entry")" ] && continue
    IFS='|' read -r name file line old new run text extra <<<"$entry"
    name=$(trim "$name")
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
        continue
    fi
    checked=$((checked + 1))
    file=$(trim "$file")
    line=$(trim "$line")
    if [ -n "$(trim "${extra:-}")" ] || [ -z "$(trim "${text:-}")" ] || ! [[ "$name" =~ ^[A-Za-z0-9_]+$ ]] \
        || ! [[ "$line" =~ ^[1-9][0-9]*$ ]] || [[ "$file" != rtl/* || "$file" == *..* ]]; then
        echo "bench fault ${name:-?}: FAIL ($list line $number is not NAME | rtl/FILE | LINE | OLD | NEW | RUN | TEXT)"
        failed=$((failed + 1))
        continue
    fi
    if ! check "$name" "$file" "$line" "$(trim "$old")" "$(trim "$new")" "$(trim "$run")" "$(trim "$text")"; then
        failed=$((failed + 1))
    fi
done 3<"$list"

if [ $checked -eq 0 ]; then
    echo "bench faults: FAIL (no fault${only:+ named $only} in $list)"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "bench faults: FAIL ($failed of $checked failed)"
    exit 1
fi
echo "bench faults: PASS ($checked of $checked caught)"
