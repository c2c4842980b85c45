{
  "top": "sketch_row",
  "files": [
    "build/spare/tree/rtl/occ_pkg.sv",
    "build/spare/tree/rtl/lib/sync_2ff.sv",
    "build/spare/tree/rtl/lib/reset_sync.sv",
    "build/spare/tree/rtl/lib/clock_gate.sv",
    "build/spare/tree/rtl/lib/counter_bank_ram.sv",
    "build/spare/tree/rtl/lib/metal_revision.sv",
    "build/spare/tree/rtl/ring_node.sv",
    "build/spare/tree/rtl/ring_target.sv",
    "build/spare/tree/rtl/row_hash.sv",
    "build/spare/tree/rtl/bank_table.sv",
    "build/spare/tree/rtl/bank_update.sv",
    "build/spare/tree/rtl/row_results.sv",
    "build/spare/tree/rtl/row_registers.sv",
    "build/spare/tree/rtl/sketch_row.sv"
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
      "build/spare/tree/models/fakeregfile_128x64.sv",
      "build/spare/tree/tb/sketch_row_tb.sv"
    ],
    "inc": [
      "build/spare/tree/tb"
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
      "+test=refusals +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/spare/tree/model/occ_model.py",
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
