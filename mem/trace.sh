#!/bin/bash
# Release 1.7.1 traces on the 1.6 and 1.7 layouts at the slow corner (mem/trace.tcl): the flow's timer with its own
# libraries and extracted wires, the same without any wires (as 1.7's read and write table was timed), the sign-off's database with its libraries and parasitics (read from the folder of
# its last run), and the flow's libraries on the sign-off's parasitics, which splits what the libraries give from what
# the parasitics give. Each run's log is TRACE_OUT/<release>_<run>.log; mem/trace.py reads them.
# Needs: PLACE_ROUTE, PLATFORM_DIR, TRACE_OUT, FLOW_LIBS_16, FLOW_LIBS_17, ODB_16, ODB_17, SDC_16, SDC_17,
# SIGNOFF_16, SIGNOFF_17 (sign-off folders).
set -u
mkdir -p "$TRACE_OUT"
status=0
pids=()
signoff_libs() {
  grep -m1 '^set ::so::libs ' "$1/timing/func/SS/sta.tcl" | sed -e 's/^set ::so::libs \[list //' -e 's/\]$//' -e 's/"//g'
}
run() {  # release run libs odb spef sdc gates
  local log="$TRACE_OUT/$1_$2.log"
  TRACE_LABEL="$1 $2" TRACE_LIBS="$3" LAYOUT_ODB="$4" TRACE_SPEF="$5" RXEQ_SDC="$6" TRACE_GATES="$7" TRACE_SPEF_OUT="$TRACE_OUT/$1_$2.spef" \
    TRACE_START="${TRACE_START:-}" TRACE_END="${TRACE_END:-}" PLATFORM_DIR="$PLATFORM_DIR" \
    $PLACE_ROUTE -threads 4 -exit "$(dirname "$0")/trace.tcl" > "$log" 2>&1 \
    || { echo "FAIL: trace $1 $2 stopped (see $log)"; tail -5 "$log"; return 1; }
}
GATES_16="u_capture.u_snap0.u_gate u_capture.u_snap1.u_gate u_hist.u_hist0.u_gate u_hist.u_hist1.u_gate u_kstore.u_store.u_gate"
GATES_17="u_capture.u_snap0.u_gate_low u_capture.u_snap0.u_gate_high u_capture.u_snap1.u_gate_low u_capture.u_snap1.u_gate_high \
u_hist.u_hist0.u_gate_low u_hist.u_hist0.u_gate_high u_hist.u_hist1.u_gate_low u_hist.u_hist1.u_gate_high u_kstore.u_store.u_gate"
for release in 16 17; do
  odb_var=ODB_$release; sdc_var=SDC_$release; libs_var=FLOW_LIBS_$release; so_var=SIGNOFF_$release; gates_var=GATES_$release
  so=${!so_var}
  for file in "${!odb_var}" "$so/parasitics/SS.spef" "$so/timing/func/SS/sta.tcl" "${!odb_var}"; do
    test -f "$file" || { echo "FAIL: no $file"; exit 1; }
  done
  run $release flow "${!libs_var}" "${!odb_var}" "" "${!sdc_var}" "${!gates_var}" & pids+=($!)
  run $release flow_nowires "${!libs_var}" "${!odb_var}" none "${!sdc_var}" "${!gates_var}" & pids+=($!)
  run $release signoff "$(signoff_libs "$so")" "${!odb_var}" "$so/parasitics/SS.spef" "${!sdc_var}" "${!gates_var}" & pids+=($!)
  run $release flowlibs_signoffrc "${!libs_var}" "${!odb_var}" "$so/parasitics/SS.spef" "${!sdc_var}" "${!gates_var}" & pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for log in "$TRACE_OUT"/*.log; do grep -q "^TRACE-PATH" "$log" || { echo "FAIL: no path in $log"; status=1; }; done
exit $status
