{
  "top": "quartzsite_tpf",
  "files": [
    "build/eco2/src/rtl/tpf_pkg.sv",
    "build/eco2/src/rtl/quartzsite_tpf.sv",
    "build/eco2/src/rtl/tpf_ahb_bridge.sv",
    "build/eco2/src/rtl/tpf_chain_arbiter.sv",
    "build/eco2/src/rtl/tpf_chain_hop_log.sv",
    "build/eco2/src/rtl/tpf_chain_queue.sv",
    "build/eco2/src/rtl/tpf_chain_selector.sv",
    "build/eco2/src/rtl/tpf_chain_table.sv",
    "build/eco2/src/rtl/tpf_chain_updater.sv",
    "build/eco2/src/rtl/tpf_history_buffer.sv",
    "build/eco2/src/rtl/tpf_history_writer.sv",
    "build/eco2/src/rtl/tpf_index_table.sv",
    "build/eco2/src/rtl/tpf_issue_arbiter.sv",
    "build/eco2/src/rtl/tpf_issue_filter.sv",
    "build/eco2/src/rtl/tpf_reg_block.sv",
    "build/eco2/src/rtl/tpf_regfile_128x64.sv",
    "build/eco2/src/rtl/tpf_replay_context.sv",
    "build/eco2/src/rtl/tpf_replay_engine.sv",
    "build/eco2/src/rtl/tpf_request_port.sv",
    "build/eco2/src/rtl/tpf_reset_sync.sv",
    "build/eco2/src/rtl/tpf_sram_256x128.sv",
    "build/eco2/src/rtl/tpf_sram_256x64.sv",
    "build/eco2/src/rtl/tpf_stream_order.sv",
    "build/eco2/src/rtl/tpf_sweep.sv",
    "build/eco2/src/rtl/tpf_sync2.sv",
    "build/eco2/src/rtl/tpf_train_frontend.sv"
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
      "build/eco2/src/tests/cases",
      "tb/cases.list"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=125",
      "+test=credits +seed=2",
      "+test=vectors +cases=build/eco2/src/tests/cases +seed=875",
      "+test=core_reset +seed=525",
      "+test=fabric_reset +seed=375",
      "+test=resets +seed=25",
      "+test=registers +seed=625",
      "+test=random +seed=3",
      "+test=drops +cases=build/eco2/src/tests/cases +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/tpf_model.py",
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
