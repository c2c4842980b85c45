{
  "top": "sketch_row",
  "files": [
    "build/metal/tree/rtl/occ_pkg.sv",
    "build/metal/tree/rtl/lib/sync_2ff.sv",
    "build/metal/tree/rtl/lib/reset_sync.sv",
    "build/metal/tree/rtl/lib/clock_gate.sv",
    "build/metal/tree/rtl/lib/counter_bank_ram.sv",
    "build/metal/tree/rtl/lib/metal_revision.sv",
    "build/metal/tree/rtl/ring_node.sv",
    "build/metal/tree/rtl/ring_target.sv",
    "build/metal/tree/rtl/row_hash.sv",
    "build/metal/tree/rtl/bank_table.sv",
    "build/metal/tree/rtl/bank_update.sv",
    "build/metal/tree/rtl/row_results.sv",
    "build/metal/tree/rtl/row_registers.sv",
    "build/metal/tree/rtl/sketch_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "top": "sketch_row_tb",
    "files": [
      "build/metal/tree/models/fakeregfile_128x64.sv",
      "build/metal/tree/tb/sketch_row_tb.sv"
    ],
    "inc": [
      "build/metal/tree/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_table +seed=2",
      "+test=coalesce +seed=3",
      "+test=one_word +seed=4",
      "+test=saturation +seed=5",
      "+test=probes +seed=6",
      "+test=seed_clear +seed=7",
      "+test=registers +seed=8",
      "+test=resets +seed=9",
      "+test=ring_hops +seed=10",
      "+test=refusals +seed=11",
      "+test=ring_reset_stream +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/tree/model/occ_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sketch_row/settings.tcl",
    "sdc": [
      "flow/constraints/sketch_row_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
