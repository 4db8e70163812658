{
  "top": "jtr_slice",
  "files": [
    "rtl/jtr_pkg.sv",
    "rtl/jtr_sram_128x64.sv",
    "rtl/jtr_clock_gate.sv",
    "rtl/jtr_bist.sv",
    "rtl/jtr_exchange.sv",
    "rtl/jtr_farrow_stream.sv",
    "rtl/jtr_farrow.sv",
    "rtl/jtr_payload_buffer.sv",
    "rtl/jtr_spline_horner.sv",
    "rtl/jtr_spline.sv",
    "rtl/jtr_tap.sv",
    "rtl/jtr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jtr_tb",
    "files": [
      "rtl/jtr_sync.sv",
      "rtl/jtr_reset_sync.sv",
      "rtl/jtr_cdc_initiator.sv",
      "rtl/jtr_cdc_responder.sv",
      "rtl/jtr_regs_fab.sv",
      "rtl/jtr_regs_sym.sv",
      "rtl/jtr_framing.sv",
      "rtl/jtr_valid_delay.sv",
      "rtl/jtr_capture.sv",
      "rtl/jtr_detector.sv",
      "rtl/jtr_fit.sv",
      "rtl/jtr_coef.sv",
      "rtl/jtr_top.sv",
      "tb/jtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.gen_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=lanes",
      "+test=identity",
      "+test=framing",
      "+test=bist +fault=stuck1 +fault_slice=3 +fault_sram=X +fault_word=5 +fault_bit=7",
      "+test=enable",
      "+test=idle",
      "+test=bist",
      "+test=reset_sym",
      "+test=reset_fab",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jtr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jtr_slice/config.mk",
    "sdc": [
      "flow/jtr_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
