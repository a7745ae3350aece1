#!/bin/sh
# The in_credit register takes its own output, so it keeps its unknown start value through the reset.
set -eu
netlist=${1:-build/bfe_slice/final/6_final.v}
python3 tests/cases/netlist_fault.py "$netlist" "$netlist" \
    --instance 'u_issue.in_credit$_SDFF_PP0_' --pin D --net-of QN
