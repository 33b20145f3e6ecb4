#!/bin/bash
set -uo pipefail

# The bench's workload run on a gate netlist, with the toggle count and duty of every net of the block written as SAIF.
# Cell and SRAM models are library files and their timing is off, so the activity has no glitches.
for file in $ACTIVITY_NETLIST $ACTIVITY_MODELS $ACTIVITY_BENCH; do
  test -f "$file" || { echo "FAIL: no file $file"; exit 1; }
done
test -d "$ACTIVITY_CASES" || { echo "FAIL: no test cases in $ACTIVITY_CASES"; exit 1; }
rm -f "$ACTIVITY_SAIF"

list="${ACTIVITY_LOG%.log}.f"
{
  for model in $ACTIVITY_MODELS; do echo "-v $model"; done
  echo "$ACTIVITY_NETLIST"
  for source in $ACTIVITY_BENCH; do echo "$source"; done
} > "$list"

${SIMULATOR:-poppy} sim -nospecify --timescale 1ns/1ps --threads "${ACTIVITY_THREADS:-4}" --seed 1 --top rxeq_tb -f "$list" \
  +test=workload +period_ns="$ACTIVITY_PERIOD_NS" +cases="$ACTIVITY_CASES" \
  --activity "$ACTIVITY_SAIF" --activity-scope rxeq_tb.dut > "$ACTIVITY_LOG" 2>&1
status=$?

grep -E "^(FIGURE|BENCH|ERROR)" "$ACTIVITY_LOG"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$ACTIVITY_LOG"; then
  echo "FAIL: the workload run did not pass (see $ACTIVITY_LOG)"
  exit 1
fi
if ! grep -q "(INSTANCE dut" "$ACTIVITY_SAIF" 2>/dev/null; then
  echo "FAIL: the workload run wrote no activity of the block ($ACTIVITY_SAIF)"
  exit 1
fi
