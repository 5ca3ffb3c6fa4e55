#!/bin/sh
# flow/dmsr_top/eco_route_resume.sh RESULTS ROUNDS command...
# As flow/lib/eco_route.sh, but from the first round that has left no stranded nets in RESULTS. The
# ECO's database is a stage of its own, so rounds that DRT-1231 stopped in an earlier session still
# hold for it, and a session that ends in the route starts again at the round that it was in.
set -u
results=$1
rounds=$2
shift 2
script=$(cd "$(dirname "$0")/../lib" && pwd)/eco_route.tcl
round=1
while [ -s "$results/6_0_eco_stranded_$round.txt" ]; do
    round=$((round + 1))
done
if [ "$round" -gt 1 ]; then
    echo "eco_route_resume.sh: rounds 1 to $((round - 1)) stopped with DRT-1231 earlier; starting at round $round"
fi
while :; do
    if [ "$round" -gt "$rounds" ]; then
        echo "eco_route_resume.sh: DRT-1231 stopped each of $rounds rounds" >&2
        exit 1
    fi
    if "$@" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco_route_$round ECO_ROUTE_ROUND=$round; then
        exit 0
    fi
    if [ ! -s "$results/6_0_eco_stranded_$round.txt" ]; then
        echo "eco_route_resume.sh: round $round failed without naming a stranded net" >&2
        exit 1
    fi
    round=$((round + 1))
done
