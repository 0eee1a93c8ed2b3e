#!/bin/bash
# Scan shift simulation of a netlist

set -u -o pipefail

netlist=${1:-}
work=${2:-build/d2d_llr/scan_shift}
if [ -z "$netlist" ]; then
    echo "usage: scripts/scan_shift.sh NETLIST [WORK_DIR]"
    exit 2
fi
if [ -z "${SIM_BUILD:-}" ] || [ -z "${CELL_MODEL_WRITER:-}" ] || [ -z "${CELL_LIBERTY:-}" ] || [ -z "${CELL_MODELS:-}" ]; then
    echo "FAIL: SIM_BUILD, CELL_MODEL_WRITER, CELL_LIBERTY and CELL_MODELS must be set, as make scan_shift does"
    exit 2
fi
for file in "$netlist" tests/scan_shift_tb.sv $CELL_LIBERTY $CELL_MODELS macros/*.sv; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
echo "Scan shift of $netlist in $work"

# Trace the chains in the netlist
if python3 scripts/scan_chains.py "$netlist" --plusargs "$work/lengths.txt"; then
    traced=0
else
    traced=1
    echo "the trace found faults, the simulation still measures every chain"
fi
if [ ! -s "$work/lengths.txt" ]; then
    echo "FAIL: no chain lengths from the trace"
    exit 1
fi

# Make cell models from Liberty
# The kit's own sequential models are tables that Verilator cannot read, and their zero-delay updates
# race the gated clocks, so every cell is taken from its Liberty function instead.
echo "reading the cell functions from Liberty"
if ! $CELL_MODEL_WRITER "$work/cells.v" > "$work/cells.log" 2>&1 || [ ! -s "$work/cells.v" ]; then
    tail -5 "$work/cells.log"
    echo "FAIL: the cell models could not be made, see $work/cells.log"
    exit 1
fi

# Give every other size and flavour of clock gate the model of ICGx1
awk '$1 ~ /^ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$/ && $1 != "ICGx1_ASAP7_75t_R" { print $1 }' "$netlist" | sort -u |
    while read -r name; do
        printf 'module %s (input CLK, ENA, SE, output GCLK);\n' "$name"
        printf '  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n'
    done > "$work/clock_gates.v"

# Give the tap cells, which have no pins and no function, an empty model
awk '$1 ~ /^TAPCELL_ASAP7_75t_[A-Z]+$/ { print $1 }' "$netlist" | sort -u |
    while read -r name; do
        printf 'module %s ();\nendmodule\n' "$name"
    done >> "$work/clock_gates.v"

# Build the testbench with the netlist
echo "building the simulation"
if ! $SIM_BUILD --Mdir "$work/obj" --top-module scan_shift_tb -o ../scan_shift \
        "$work/cells.v" "$work/clock_gates.v" $CELL_MODELS macros/*.sv "$netlist" tests/scan_shift_tb.sv > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the simulation did not build, see $work/build.log"
    exit 1
fi

# Shift every chain
timeout 600 "$work/scan_shift" $(cat "$work/lengths.txt") 2>&1 | tee "$work/shift.log"
status=$?
if [ $status -eq 124 ]; then
    echo "FAIL: the simulation timed out"
    exit 1
fi
if [ $status -ne 0 ] || [ $traced -ne 0 ] || ! grep -q '^SCAN PASS' "$work/shift.log"; then
    echo "scan shift: FAIL"
    exit 1
fi
echo "scan shift: pass"
