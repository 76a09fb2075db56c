#!/usr/bin/env bash
# Memory log of a long run

set -u

usage() {
    echo "usage: memory_log.sh start LOG PID | peak LOG" >&2
    exit 2
}
[ $# -ge 2 ] || usage
log=$2
period=${MEMORY_LOG_PERIOD:-30}

case $1 in
start)
    # Sample the machine's memory and the whole sign-off runs every period until process PID ends
    [ $# = 3 ] || usage
    watched=$3
    echo "time used_mb available_mb total_mb whole_runs" > "$log"
    trap 'kill $sleeper 2> /dev/null; exit 0' TERM INT
    while kill -0 "$watched" 2> /dev/null; do
        runs=$(ps -eo args= | awk '/signoff\.cli import main/ && / run signoff\// && !/ --only | --early /' | wc -l)
        free -m | awk -v time="$(date +%FT%T)" -v runs="$runs" '/^Mem:/ { print time, $3, $7, $2, runs }' >> "$log"
        sleep "$period" &
        sleeper=$!
        wait $sleeper
    done
    ;;
peak)
    # Give the highest sample, with its time and the whole runs going then
    [ -s "$log" ] || { echo "memory: no log $log"; exit 1; }
    awk 'NR > 1 && $2 > peak { peak = $2; time = $1; total = $4; runs = $5 } NR > 1 { samples++ }
        END {
            if (!samples) { print "memory: no sample in the log"; exit 1 }
            printf "peak memory %d MB used of %d MB at %s, with %d whole sign-off runs going (%d samples)\n",
                peak, total, time, runs, samples
        }' "$log"
    ;;
*)
    usage
    ;;
esac
