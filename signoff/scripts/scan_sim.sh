#!/bin/bash
set -uo pipefail
netlist=$1
out=$2
scripts=$(dirname "$0")

test -f "$netlist" || { echo "FAIL: no netlist $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# The chains are traced in the same copy that is simulated.
tclsh "$scripts/sim_netlist.tcl" "$netlist" "$out/netlist.v" || exit 1

# CHAINS
NETLIST=$out/netlist.v CHAINS_ARGS=$out/chains.args CHAINS_LIST=$out/chains.txt \
  openroad -no_init -threads 1 -exit "$scripts/scan_chains.tcl" > "$out/chains.log" 2>&1
status=$?
grep -E "^(Chain|FAIL|Scan chains|[0-9]+ scan flops|Spare flops)" "$out/chains.log"
if [ $status -ne 0 ] || ! grep -q "^Scan chains traced" "$out/chains.log"; then
  grep -q "^FAIL" "$out/chains.log" || echo "FAIL: chain tracing stopped (see $out/chains.log)"
  exit 1
fi

# SHIFT
SIM_LOG=$out/shift.log SIM_TOP=scan_shift_tb SIM_SOURCES="$out/netlist.v $scripts/scan_shift_tb.sv" \
  SIM_ARGS="$(cat "$out/chains.args")" bash "$GATE_SIM"
status=$?
grep -E "^(Chain|FAIL|  chain|SCAN SHIFT)" "$out/shift.log"
if [ $status -ne 0 ] || ! tail -5 "$out/shift.log" | grep -q "^SCAN SHIFT PASS"; then
  grep -q "^SCAN SHIFT FAIL" "$out/shift.log" || echo "FAIL: the shift simulation did not finish (see $out/shift.log)"
  exit 1
fi
