{
  "top": "bfe_top",
  "files": [
    "build/bfe_top_eco1/source/rtl/bfe_pkg.sv",
    "build/bfe_top_eco1/source/rtl/bfe_acc_bank_ram.sv",
    "build/bfe_top_eco1/source/rtl/bfe_bit_bank_ram.sv",
    "build/bfe_top_eco1/source/rtl/bfe_clock_gate.sv",
    "build/bfe_top_eco1/source/rtl/bfe_drop_counter.sv",
    "build/bfe_top_eco1/source/rtl/bfe_egress_record_ram.sv",
    "build/bfe_top_eco1/source/rtl/bfe_emission.sv",
    "build/bfe_top_eco1/source/rtl/bfe_find_next.sv",
    "build/bfe_top_eco1/source/rtl/bfe_handle_queue.sv",
    "build/bfe_top_eco1/source/rtl/bfe_ingress.sv",
    "build/bfe_top_eco1/source/rtl/bfe_reach_mask_ram.sv",
    "build/bfe_top_eco1/source/rtl/bfe_replica_queue.sv",
    "build/bfe_top_eco1/source/rtl/bfe_reset_sync.sv",
    "build/bfe_top_eco1/source/rtl/bfe_ring_core_side.sv",
    "build/bfe_top_eco1/source/rtl/bfe_ring_node.sv",
    "build/bfe_top_eco1/source/rtl/bfe_ring_port.sv",
    "build/bfe_top_eco1/source/rtl/bfe_ring_ring_side.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_arbiter.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_crossbar.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_issue.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_lane.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_readout.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_step.sv",
    "build/bfe_top_eco1/source/rtl/bfe_slice_touched.sv",
    "build/bfe_top_eco1/source/rtl/bfe_sync.sv",
    "build/bfe_top_eco1/source/rtl/bfe_top.sv",
    "build/bfe_top_eco1/source/rtl/bfe_transport.sv",
    "build/bfe_top_eco1/source/rtl/bfe_union.sv"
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
      "build/bfe_top_eco1/source/tb/bfe_reference.sv",
      "build/bfe_top_eco1/source/tb/bfe_tb.sv"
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
      "+test=counter_resets +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bfe_top_eco1/source/tb/bfe_reference.sv",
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
