#!/bin/sh
# The rp_valid register takes its own output, so it keeps its unknown start value through the reset.
set -eu
netlist=${1:-build/bfe_top/final/6_final.v}
python3 tests/cases/netlist_fault.py "$netlist" "$netlist" \
    --instance 'u_replica_queue.rp_valid$_DFF_P_' --pin D --net-of QN
