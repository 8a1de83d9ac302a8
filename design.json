{
  "top": "hv_slicer",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_pipe.sv",
    "rtl/profile_ram.sv",
    "rtl/sideband_ram.sv",
    "rtl/hv_capture.sv",
    "rtl/profile_table.sv",
    "rtl/slot_mux.sv",
    "rtl/slice_xbar.sv",
    "rtl/sideband_bank.sv",
    "rtl/sideband_buffer.sv",
    "rtl/drain_tag.sv",
    "rtl/slot_merge.sv",
    "rtl/event_counters.sv",
    "rtl/cfg_engine.sv",
    "rtl/cfg_axi.sv",
    "rtl/hv_slicer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hv_slicer_tb",
    "files": [
      "model/hv_model.sv",
      "tb/hv_slicer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=swap +cfg_phase=1 +seed=2",
      "+test=sideband",
      "+test=axi",
      "+test=core_reset",
      "+test=core_reset +cfg_phase=1 +seed=4",
      "+test=cfg_reset",
      "+test=cfg_reset +cfg_phase=1 +seed=5",
      "+test=min_reset +xfer=write",
      "+test=min_reset +xfer=swap +cfg_phase=1 +seed=6",
      "+test=restart +cfg_phase=1 +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hv_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
