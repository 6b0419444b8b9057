{
  "top": "trf",
  "files": [
    "rtl/trf_clock_gate.sv",
    "rtl/trf_fp32_add.sv",
    "rtl/trf_lane.sv",
    "rtl/trf_array_port.sv",
    "rtl/trf_sram.sv",
    "rtl/trf_group.sv",
    "rtl/trf_rotator.sv",
    "rtl/trf_load.sv",
    "rtl/trf_store.sv",
    "rtl/trf_op_queue.sv",
    "rtl/trf_rename.sv",
    "rtl/trf_sequencer.sv",
    "rtl/trf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trf_tb",
    "files": [
      "tb/trf_ref_pkg.sv",
      "tb/trf_tb_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/trf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=addressing",
      "+test=stores",
      "+test=fp32",
      "+test=review",
      "+test=cases",
      "+test=ready",
      "+test=reset",
      "+test=sram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trf_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trf_func.sdc",
      "constraints/trf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_c_row_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
