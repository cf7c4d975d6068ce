{
  "top": "quartzsite_tpf",
  "files": [
    "rtl/tpf_pkg.sv",
    "rtl/quartzsite_tpf.sv",
    "rtl/tpf_ahb_bridge.sv",
    "rtl/tpf_chain_arbiter.sv",
    "rtl/tpf_chain_hop_log.sv",
    "rtl/tpf_chain_queue.sv",
    "rtl/tpf_chain_selector.sv",
    "rtl/tpf_chain_table.sv",
    "rtl/tpf_chain_updater.sv",
    "rtl/tpf_history_buffer.sv",
    "rtl/tpf_history_writer.sv",
    "rtl/tpf_index_table.sv",
    "rtl/tpf_issue_arbiter.sv",
    "rtl/tpf_issue_filter.sv",
    "rtl/tpf_reg_block.sv",
    "rtl/tpf_regfile_128x64.sv",
    "rtl/tpf_replay_context.sv",
    "rtl/tpf_replay_engine.sv",
    "rtl/tpf_request_port.sv",
    "rtl/tpf_reset_sync.sv",
    "rtl/tpf_sram_256x128.sv",
    "rtl/tpf_sram_256x64.sv",
    "rtl/tpf_stream_order.sv",
    "rtl/tpf_sweep.sv",
    "rtl/tpf_sync2.sv",
    "rtl/tpf_train_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "tb/tpf_l2_model.sv",
      "tb/tpf_ahb_master.sv",
      "tb/tpf_port_checker.sv",
      "tb/tpf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tb/cases.list"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=125",
      "+test=credits +seed=2",
      "+test=vectors +seed=875",
      "+test=core_reset +seed=525",
      "+test=fabric_reset +seed=375",
      "+test=resets +seed=25",
      "+test=registers +seed=625",
      "+test=random +seed=3",
      "+test=drops +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/flow.sdc"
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
