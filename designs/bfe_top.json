{
  "top": "bfe_top",
  "files": [
    "rtl/bfe_pkg.sv",
    "rtl/bfe_acc_bank_ram.sv",
    "rtl/bfe_bit_bank_ram.sv",
    "rtl/bfe_clock_gate.sv",
    "rtl/bfe_drop_counter.sv",
    "rtl/bfe_egress_record_ram.sv",
    "rtl/bfe_emission.sv",
    "rtl/bfe_find_next.sv",
    "rtl/bfe_handle_queue.sv",
    "rtl/bfe_ingress.sv",
    "rtl/bfe_reach_mask_ram.sv",
    "rtl/bfe_replica_queue.sv",
    "rtl/bfe_reset_sync.sv",
    "rtl/bfe_ring_core_side.sv",
    "rtl/bfe_ring_node.sv",
    "rtl/bfe_ring_port.sv",
    "rtl/bfe_ring_ring_side.sv",
    "rtl/bfe_slice.sv",
    "rtl/bfe_slice_arbiter.sv",
    "rtl/bfe_slice_crossbar.sv",
    "rtl/bfe_slice_issue.sv",
    "rtl/bfe_slice_lane.sv",
    "rtl/bfe_slice_readout.sv",
    "rtl/bfe_slice_step.sv",
    "rtl/bfe_slice_touched.sv",
    "rtl/bfe_sync.sv",
    "rtl/bfe_top.sv",
    "rtl/bfe_transport.sv",
    "rtl/bfe_union.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/bfe_reference.sv",
      "tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=2",
      "+test=backpressure +seed=3",
      "+test=config +seed=4",
      "+test=drops +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=7",
      "+test=readback +seed=8",
      "+test=review +seed=9",
      "+test=counter +seed=10",
      "+test=counter_resets +seed=11 +verilator+rand+reset+2",
      "+test=pacing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bfe_reference.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "bfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bfe_top/config.mk",
    "sdc": [
      "constraints/bfe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bitstring",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
