#!/bin/bash
set -uo pipefail
here=$(dirname "$0")

# TIED COPY
if [ "${1:-}" = "--tie" ]; then
  test -f "$3" || { echo "FAIL: no netlist $3"; exit 1; }
  mkdir -p "$(dirname "$4")"
  NETLIST=$3 TIE_INDEX=$2 TIE_COPY=$4 openroad -no_init -threads 1 -exit "$here/trace.tcl" > "${4%.v}.log" 2>&1
  status=$?
  grep -E "^(FAIL|Tied copy)" "${4%.v}.log"
  if [ $status -ne 0 ] || ! grep -q "^Tied SRAM: " "${4%.v}.log"; then
    grep -q "^FAIL" "${4%.v}.log" || echo "FAIL: the tied copy was not written (see ${4%.v}.log)"
    exit 1
  fi
  exit 0
fi

netlist=$1
out=$2
test -f "$netlist" || { echo "FAIL: no netlist $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# The gates are traced in the same copy that is simulated.
tclsh "$SIM_NETLIST" "$netlist" "$out/netlist.v" || exit 1

# GATES
NETLIST=$out/netlist.v GATE_TAPS=$out/taps.sv GATE_ARGS=$out/gates.args \
  openroad -no_init -threads 1 -exit "$here/trace.tcl" > "$out/trace.log" 2>&1
status=$?
grep -E "^(SRAM|FAIL)" "$out/trace.log"
if [ $status -ne 0 ] || ! grep -q "^SRAM gates traced" "$out/trace.log"; then
  grep -q "^FAIL" "$out/trace.log" || echo "FAIL: gate tracing stopped (see $out/trace.log)"
  exit 1
fi

# SIMULATION
SIM_LOG=$out/sim.log SIM_TOP=sram_gate_tb SIM_SOURCES="$out/netlist.v $out/taps.sv $here/sram_gate_tb.sv" \
  SIM_ARGS="$(cat "$out/gates.args")" bash "$GATE_SIM"
status=$?
grep -E "^(SRAM|FAIL|Functional)" "$out/sim.log"
if [ $status -ne 0 ] || ! tail -5 "$out/sim.log" | grep -q "^SRAM GATE PASS"; then
  grep -q "^SRAM GATE FAIL" "$out/sim.log" || echo "FAIL: the simulation did not finish (see $out/sim.log)"
  exit 1
fi
