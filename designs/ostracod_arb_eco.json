{
  "top": "ostracod_arb",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_stage.sv",
    "rtl/common/sram_2p_128x128.sv",
    "rtl/common/flow_weight.sv",
    "rtl/common/lottery_allocator.sv",
    "rtl/stop/onehot_mux.sv",
    "rtl/stop/credit_counter.sv",
    "rtl/stop/window_timer.sv",
    "rtl/stop/stop_settings.sv",
    "rtl/stop/output_buffer.sv",
    "rtl/stop/ring_input_buffer.sv",
    "rtl/stop/ring_input.sv",
    "rtl/stop/ring_output.sv",
    "rtl/stop/host_request_fifo.sv",
    "rtl/stop/sram_queue.sv",
    "rtl/stop/ring_stop.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/config_slave.sv",
    "rtl/top/config_registers.sv",
    "rtl/top/link_skid_buffer.sv",
    "rtl/top/link_flit_fifo.sv",
    "rtl/top/link_ingress.sv",
    "rtl/top/link_egress.sv",
    "rtl/top/ostracod_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "ostracod_arb_tb",
    "files": [
      "tb/ostracod_arb_model.sv",
      "tb/ostracod_arb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_main",
      "+test=reset_cfg",
      "+test=registers",
      "+test=vault_streams",
      "+test=blocked_head",
      "+test=starvation",
      "+test=fairness",
      "+test=ordering",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ostracod_arb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "LIBRA: Multi-mode On-Chip Network Arbitration for Locality-Oblivious Task Placement (slides Virtual Contention-based Arbitration and Hybrid Arbiter)"
    ]
  }
}
