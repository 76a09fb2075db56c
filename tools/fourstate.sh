#!/usr/bin/env bash
# Four-state run of the testbench

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-$root/build/fourstate}
run=${2:-+test=config +seed=1}
design_file=${DESIGN_FILE:-design.json}
mkdir -p "$build"

# Collect the sources in design.json's order, with the cell and macro models first
mapfile -t sources < <(python3 -c '
import glob, json, sys
design = json.load(open(sys.argv[1]))
files = sorted(glob.glob("sim/cells/*.sv")) + sorted(glob.glob("sim/macros/*.sv"))
for pattern in design["files"] + design["bench"]["files"]:
    files += sorted(glob.glob(pattern))
print("\n".join(files))' "$design_file")
printf '%s\n' "${sources[@]/#/$root/}" > "$build/files.f"

# Run one short case from unknown state; the bench fails on an unknown control output after reset
echo "fourstate: $run, sources of $design_file"
(cd "$build" && poppy sim -f files.f --top rid_imager_tb --seed 1 --threads 4 --timescale 1ns/1ps \
    $run +period_ns=0.909) > "$build/fourstate.log" 2>&1 || true
last=$(grep -v '^- ' "$build/fourstate.log" | tail -n 1)
echo "fourstate: $last"
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/fourstate.log"
