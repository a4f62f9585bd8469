{
  "top": "ece",
  "files": [
    "rtl/ece_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_dec.sv",
    "rtl/sram_enc.sv",
    "rtl/sram_meta.sv",
    "rtl/skid_buffer.sv",
    "rtl/rebuild_buffer.sv",
    "rtl/host_port.sv",
    "rtl/net_port.sv",
    "rtl/enc_acc.sv",
    "rtl/ring_if.sv",
    "rtl/slot_tracker.sv",
    "rtl/dec_acc.sv",
    "rtl/solver.sv",
    "rtl/ece.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "ece_tb",
    "files": ["tb/ece_ref_pkg.sv", "tb/ece_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=evict",
      "+test=read",
      "+test=failures",
      "+test=protocol",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ring",
      "+test=table",
      "+test=backpressure",
      "+test=protocol_model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ece_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evict_cycles_per_page",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
