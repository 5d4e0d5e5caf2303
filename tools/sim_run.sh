#!/bin/bash
# ==============================================================================
# sim_run.sh: compile and run one simulation
# ==============================================================================

# Words: file list, top module, build folder, then plusargs.
set -euo pipefail
file_list=$1
top=$2
build=$3
shift 3

mkdir -p "$build"

# Specify blocks are left out, since the kit's cell models hold only zero delays in them.
exec poppy sim -f "$file_list" --top "$top" --cache "$build" -nospecify --timescale 1ns/1ps \
    --threads "${SIM_THREADS:-2}" --seed "${SIM_SEED:-1}" "$@"
