#!/bin/sh
# One flop of a top chain takes its scan input from its own output, which cuts the chain.
set -eu
netlist=${1:-build/bfe_top/final/6_final.v}
python3 tests/cases/netlist_fault.py "$netlist" "$netlist" \
    --instance 'u_ring_node.u_core_side.table_write_data[192]$_DFFE_PP_' --pin SI --net-of QN
