{
  "top": "dorado_ofm",
  "files": [
    "rtl/ofm_sync.v",
    "rtl/ofm_reset_sync.v",
    "rtl/ofm_clock_gate.v",
    "rtl/ofm_sram.v",
    "rtl/ofm_ingress.v",
    "rtl/ofm_writer.v",
    "rtl/ofm_write_stage.v",
    "rtl/ofm_frame_buffer.v",
    "rtl/ofm_sequencer.v",
    "rtl/ofm_gmp.v",
    "rtl/ofm_read_path.v",
    "rtl/ofm_encoder.v",
    "rtl/ofm_output_fifo.v",
    "rtl/ofm_calendars.v",
    "rtl/ofm_core_regs.v",
    "rtl/ofm_apb.v",
    "rtl/dorado_ofm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorado_ofm_tb",
    "files": [
      "tb/ofm_model.sv",
      "tb/dorado_ofm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=switch",
      "+test=reach",
      "+test=aligned",
      "+test=pileup",
      "+test=busy",
      "+test=stop",
      "+test=pace +seed=1",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ofm_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dorado_ofm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
