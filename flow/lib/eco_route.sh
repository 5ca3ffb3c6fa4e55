#!/bin/sh
# Runs the detailed route of a level's ECO (flow/lib/eco_route.tcl) in up to ROUNDS sessions, each
# started by the flow command given after the two arguments. A round that DRT-1231 stops writes
# RESULTS/6_0_eco_stranded_ROUND.txt, and only then does the next round start; any other failure,
# or a stop in the last round, fails the stage.
#
#   flow/lib/eco_route.sh RESULTS ROUNDS command...
set -u
results=$1
rounds=$2
shift 2
script=$(cd "$(dirname "$0")" && pwd)/eco_route.tcl
round=1
while :; do
    if "$@" RUN_SCRIPT="$script" RUN_LOG_NAME_STEM=6_0_eco_route_$round ECO_ROUTE_ROUND=$round; then
        exit 0
    fi
    if [ ! -s "$results/6_0_eco_stranded_$round.txt" ]; then
        echo "eco_route.sh: round $round failed without naming a stranded net" >&2
        exit 1
    fi
    if [ "$round" -ge "$rounds" ]; then
        echo "eco_route.sh: DRT-1231 stopped each of $rounds rounds" >&2
        exit 1
    fi
    round=$((round + 1))
done
