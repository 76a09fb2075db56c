#!/usr/bin/env bash
# Whole sign-off slots

set -u

if [ $# -lt 3 ]; then
    echo "usage: signoff_slot.sh SLOTS LOCK COMMAND..." >&2
    exit 2
fi
slots=$1
lock=$2
shift 2
start=$SECONDS
waiting=0

# Take the first free slot: slot 1 is the lock file itself, slot N the file LOCK.N
while :; do
    for slot in $(seq 1 "$slots"); do
        file=$lock
        [ "$slot" = 1 ] || file=$lock.$slot
        exec {holder}>> "$file"
        if flock -n "$holder"; then
            # Start a set time after the last run started, so that two runs' first minutes do not meet
            exec {gate}>> "$lock.gate"
            flock "$gate"
            while [ "$slots" -gt 1 ]; do
                last=$(stat -c %Y "$lock.started" 2> /dev/null || echo 0)
                [ $(( $(date +%s) - last )) -ge "${SIGNOFF_STAGGER_S:-0}" ] && break
                sleep 20
            done
            # Then only with enough memory free, since a run's first minutes take the most
            while [ "$slots" -gt 1 ] && [ "$(awk '/MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo)" -lt "${SIGNOFF_FREE_GB:-0}" ]; do
                [ "$waiting" = 1 ] || echo "signoff: waiting for ${SIGNOFF_FREE_GB} GB of free memory"
                waiting=1
                sleep 20
            done
            touch "$lock.started"
            exec {gate}>&-
            [ "$waiting" = 0 ] || echo "signoff: waited $(( (SECONDS - start) / 60 )) min for a slot"
            echo "signoff: whole-run slot $slot of $slots"
            "$@"
            exit $?
        fi
        exec {holder}>&-
    done

    # Report the wait once, then look again every 20 s
    if [ "$waiting" = 0 ]; then
        echo "signoff: all $slots whole-run slots taken, waiting"
        waiting=1
    fi
    sleep 20
done
