#!/bin/bash
# Control outputs after reset, in four states

set -u -o pipefail

root=${1:-.}
work=${2:-build/d2d_llr/reset_x}
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FAIL: FOUR_STATE_SIM must be set, as make reset_x does"
    exit 2
fi
bench=$(realpath tests/reset_x_tb.sv)
if [ ! -f "$root/design.json" ] || [ ! -f "$bench" ]; then
    echo "FAIL: missing $root/design.json or $bench"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Collect the RTL and the SRAM models
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
cd "$root"
for file in $files macros/*.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $root/$file"
        exit 1
    fi
done
echo "Control outputs after reset, RTL of $(realpath .)"

# Run from an unknown state
timeout 300 $FOUR_STATE_SIM --top reset_x_tb $files macros/*.sv "$bench" > "$work/sim.log" 2>&1
status=$?
grep -v 'warning:' "$work/sim.log"
if [ $status -eq 124 ]; then
    echo "FAIL: the simulation timed out"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$work/sim.log"; then
    echo "reset x: FAIL"
    exit 1
fi
echo "reset x: pass"
