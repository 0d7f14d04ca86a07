{
  "top": "mgu",
  "files": [
    "rtl/mgu_srgb_decode_table.v",
    "rtl/mgu_srgb_encode_table.v",
    "rtl/mgu_rsqrt_table.v",
    "rtl/mgu_clock_gate.v",
    "rtl/mgu_sync.v",
    "rtl/mgu_reset_sync.v",
    "rtl/mgu_sram.v",
    "rtl/mgu_skid_buffer.v",
    "rtl/mgu_fmul.v",
    "rtl/mgu_fadd.v",
    "rtl/mgu_filter_lane.v",
    "rtl/mgu_decode.v",
    "rtl/mgu_renorm.v",
    "rtl/mgu_encode.v",
    "rtl/mgu_apb_bridge.v",
    "rtl/mgu_registers.v",
    "rtl/mgu_source_writer.v",
    "rtl/mgu_read_issue.v",
    "rtl/mgu_level_buffers.v",
    "rtl/mgu_output_counter.v",
    "rtl/mgu_result_fifo.v",
    "rtl/mgu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "mgu_tb",
    "files": [
      "tb/mgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=handshake +seed=1",
      "+test=handshake +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=apb,stalled_sink",
      "+test=extremes",
      "+test=settings,settings_window",
      "+test=race",
      "+test=framing",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mgu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mgu_func.sdc",
      "constraints/mgu_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
