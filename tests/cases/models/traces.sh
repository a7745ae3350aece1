#!/bin/sh
# Runs each faulty model of make model and keeps its counterexample in this folder. Run from the project's root.
set -eu
for run in buffer_protocol_drop_without_release buffer_protocol_drop_past_reads slice_pipeline_release_plus_one \
    slice_pipeline_no_completion_hold slice_pipeline_short_packets slice_pipeline_no_read_forcing; do
    make -s build/model/$run.done
    {
        echo "counterexample of the model run $run, kept by tests/cases/models/traces.sh from build/model/$run.log"
        sed -n '/^The following is the error trace/,/^End of the error trace/p' build/model/$run.log
    } > tests/cases/models/$run.trace
done
