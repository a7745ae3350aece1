#!/bin/sh
# The sign-off command leaves its own outputs out of a fault's copy of the project, so flat timing reads the
# flow's final netlists and extraction here, laid out as the sign-off runs lay out theirs, one file for every corner.
set -e
for level in bfe_slice bfe_top; do
    mkdir -p build/flat_views/$level/layout build/flat_views/$level/parasitics
    cp build/$level/final/6_final.v build/flat_views/$level/layout/final.v
    for corner in SS SS_aged TT FF FF_aged; do
        cp build/$level/results/asap7/$level/base/6_final.spef build/flat_views/$level/parasitics/$corner.spef
    done
done
