#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_sim.sh    Four-state reset testbench run in Poppy
# ------------------------------------------------------------------------------
set -euo pipefail

# reset_sim.sh OUTPUT_DIR SOURCE...  (absolute paths)
out=$1
shift
mkdir -p "$out"
cd "$out"

# Registers and memories start at X. The kit's cell models need their specify
# blocks off, or their delayed inputs stay undriven.
exec poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 4 \
    --top reset_x_tb --seed 1 "$@"
