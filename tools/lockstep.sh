#!/bin/bash
set -euo pipefail

# Both releases and the kit's cell models in one four-state run. The cell models go in as library files, with their
# timing checks and paths off, since the RTL runs without delays.
list="${SIM_LOG%.log}.f"
{
  for model in $SIM_MODELS; do echo "-v $model"; done
  for source in $SIM_SOURCES; do echo "$source"; done
} > "$list"

timeout "${SIM_TIME_LIMIT:-1800}" ${SIMULATOR:-poppy} sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-1}" \
  --seed "${SIM_SEED:-1}" --top "$SIM_TOP" -f "$list" $SIM_ARGS > "$SIM_LOG" 2>&1
