#!/bin/sh
# Simulation command
# Words: file list, top module, seed, netlist flag (0 or 1), then plusargs.
# A netlist runs with the cells' timing paths and checks off.
set -eu
files=$1
top=$2
seed=$3
netlist=$4
shift 4

# Keep level blocks that store by <= out of compiled code
# The simulator notes its known fault 1455 on the bench's pin copies otherwise.
export POPPY_OFF=link
threads=${THREADS:-4}
if [ "$netlist" = 1 ]; then
    exec ${POPPY:-poppy} sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" -nospecify "$@"
fi
exec ${POPPY:-poppy} sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "$threads" "$@"
