#!/bin/sh
# Build and run the reference model test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/M/model}
seed=${1:-1}
trials=${2:-200}
mkdir -p "$build"
cd "$root"

# Build without C++ optimization, because compiling takes most of the test's time
echo "model test: building in $build"
verilator --binary --timing -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
    --top rid_model_tb --Mdir "$build" -f tests/model/files.f > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    exit 1
}

echo "model test: seed $seed, $trials trials"
"$build/Vrid_model_tb" +verilator+seed+"$seed" +trials="$trials"

echo "model test: 23-bit review case must trip the range assertion"
if "$build/Vrid_model_tb" +overflow > "$build/overflow.log" 2>&1; then
    cat "$build/overflow.log"
    echo "FAIL: no assertion on the 23-bit case"
    exit 1
fi
grep -m 1 "leaves 23 bits" "$build/overflow.log"
echo "model test: PASS"
