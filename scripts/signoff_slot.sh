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
