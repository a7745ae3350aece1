#!/bin/sh
# One flop of a slice chain takes its scan enable from core_rst, which is held low in shift, so the flop
# captures instead of shifting.
set -eu
netlist=${1:-build/bfe_slice/final/6_final.v}
python3 tests/cases/netlist_fault.py "$netlist" "$netlist" \
    --instance 'u_crossbar.g_stage[3].stage_write[26]$_DFF_P_' --pin SE --net core_rst
