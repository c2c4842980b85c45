{
  "top": "sketch_row",
  "files": [
    "build/r13/tree/rtl/occ_pkg.sv",
    "build/r13/tree/rtl/lib/sync_2ff.sv",
    "build/r13/tree/rtl/lib/reset_sync.sv",
    "build/r13/tree/rtl/lib/clock_gate.sv",
    "build/r13/tree/rtl/lib/counter_bank_ram.sv",
    "build/r13/tree/rtl/lib/metal_revision.sv",
    "build/r13/tree/rtl/ring_node.sv",
    "build/r13/tree/rtl/ring_target.sv",
    "build/r13/tree/rtl/row_hash.sv",
    "build/r13/tree/rtl/bank_table.sv",
    "build/r13/tree/rtl/bank_update.sv",
    "build/r13/tree/rtl/row_results.sv",
    "build/r13/tree/rtl/row_registers.sv",
    "build/r13/tree/rtl/sketch_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.75,
      "target_ns": 0.75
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
      "build/r13/tree/models/fakeregfile_128x64.sv",
      "build/r13/tree/tb/sketch_row_tb.sv"
    ],
    "inc": [
      "build/r13/tree/tb"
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
  "model": "build/r13/tree/model/occ_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sketch_row/settings.tcl",
    "sdc": [
      "flow/constraints/sketch_row_750_func.sdc"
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
