#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/.."

fail() {
    echo "handoff: FAIL ($1)"
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/handoff.sh BUILD [RUN]"
build=$1
run=${2:-}
[[ $run =~ ^[A-Za-z0-9._-]*$ ]] || fail "run name '$run' may hold only letters, digits, dots, dashes and underscores"
run_label=${run:-run not given}
flow=${HANDOFF_FLOW:-flow}
out=$build/handoff

commit=$(git rev-parse HEAD) || fail "cannot read the commit"
# make signoff records the tile's verdict in runs/signoff.csv before the top's hand-off, so that file
# does not count as a change of the checkout; any other change does, and the manifest names it
changes=$(git status --porcelain --untracked-files=no -- . ':(exclude)runs/signoff.csv') || fail "cannot read the checkout's changes"
[ -z "$changes" ] || commit=$commit+changes

# A failed run must leave no manifest behind, so the folder is emptied first and the manifest is
# written last.
rm -rf "$out"
mkdir -p "$out/dmsr_tile" "$out/dmsr_top"
rows=()

need() {
    [ -s "$1" ] || fail "missing or empty $1"
}

record() {
    local sum
    sum=$(sha256sum "$out/$1/$2")
    rows+=("$1/$2,$1,\"$3\",${sum%% *},$commit,$run_label")
}

place() {
    need "$1"
    cp "$1" "$out/$2/$3"
    record "$2" "$3" "$4"
}

# The level's common constraints replace the source line, so that no path of the project
# is left. The sign-off command's sdc.tcl stays sourced, because it gives at_mean_arrival.
write_mode() {
    local level=$1 mode=$2 common=flow/$1/$3
    local input=$flow/$level/$mode.sdc
    local output=$out/$level/$mode.sdc
    need "$input"
    need "$common"
    awk -v common="$common" '
        $1 == "source" && $2 == common && NF == 2 {
            while ((getline line < common) > 0)
                print line
            close(common)
            next
        }
        { print }' "$input" > "$output"
    local unknown
    unknown=$(grep -vE '^[[:space:]]*(#|source /opt/signoff/sdc\.tcl[[:space:]]*$)' "$output" \
        | grep -m 1 -E '(^|[;{[[:space:]])source[[:space:]]' || true)
    [ -z "$unknown" ] || fail "$input leaves a source of an unknown file: $unknown"
    record "$level" "$mode.sdc" "sdc mode $mode"
}

# tile
place "$build/dmsr_tile/final.gds" dmsr_tile final.gds gds
place "$build/dmsr_tile/final.v" dmsr_tile final.v netlist
place "$build/dmsr_tile/final.spef" dmsr_tile final.spef "spef, every corner"
place "$build/dmsr_tile/final.sdc" dmsr_tile final.sdc "sdc flow"
place "$build/dmsr_tile/abstract/dmsr_tile.lef" dmsr_tile dmsr_tile.lef lef
for corner in slow typical fast; do
    place "$build/dmsr_tile/abstract/dmsr_tile_$corner.lib" dmsr_tile dmsr_tile_$corner.lib "liberty corner $corner"
done
for mode in func shift; do
    write_mode dmsr_tile $mode tile.sdc
done

# top
place "$build/dmsr_top/final.gds" dmsr_top final.gds gds
place "$build/dmsr_top/final.v" dmsr_top final.v netlist
place "$build/dmsr_top/final.spef" dmsr_top final.spef "spef, every corner"
place "$build/dmsr_top/final.sdc" dmsr_top final.sdc "sdc flow"
for mode in func tiles_off shift; do
    write_mode dmsr_top $mode top.sdc
done
place upf/dmsr_top.upf dmsr_top dmsr_top.upf upf

# manifest
{
    echo "# written by make handoff"
    echo "file,level,kind,sha256,commit,run"
    printf '%s\n' "${rows[@]}"
} > "$out/MANIFEST.tmp"
mv "$out/MANIFEST.tmp" "$out/MANIFEST"
echo "handoff: ${#rows[@]} files and MANIFEST in $out (run ${run:-not given}, commit $commit)"
