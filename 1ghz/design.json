{
  "top": "quartzsite_tpf",
  "files": [
    "build/1ghz/src/rtl/tpf_pkg.sv",
    "build/1ghz/src/rtl/quartzsite_tpf.sv",
    "build/1ghz/src/rtl/tpf_ahb_bridge.sv",
    "build/1ghz/src/rtl/tpf_chain_arbiter.sv",
    "build/1ghz/src/rtl/tpf_chain_hop_log.sv",
    "build/1ghz/src/rtl/tpf_chain_queue.sv",
    "build/1ghz/src/rtl/tpf_chain_selector.sv",
    "build/1ghz/src/rtl/tpf_chain_table.sv",
    "build/1ghz/src/rtl/tpf_chain_updater.sv",
    "build/1ghz/src/rtl/tpf_history_buffer.sv",
    "build/1ghz/src/rtl/tpf_history_writer.sv",
    "build/1ghz/src/rtl/tpf_index_table.sv",
    "build/1ghz/src/rtl/tpf_issue_arbiter.sv",
    "build/1ghz/src/rtl/tpf_issue_filter.sv",
    "build/1ghz/src/rtl/tpf_reg_block.sv",
    "build/1ghz/src/rtl/tpf_regfile_128x64.sv",
    "build/1ghz/src/rtl/tpf_replay_context.sv",
    "build/1ghz/src/rtl/tpf_replay_engine.sv",
    "build/1ghz/src/rtl/tpf_request_port.sv",
    "build/1ghz/src/rtl/tpf_reset_sync.sv",
    "build/1ghz/src/rtl/tpf_sram_256x128.sv",
    "build/1ghz/src/rtl/tpf_sram_256x64.sv",
    "build/1ghz/src/rtl/tpf_stream_order.sv",
    "build/1ghz/src/rtl/tpf_sweep.sv",
    "build/1ghz/src/rtl/tpf_sync2.sv",
    "build/1ghz/src/rtl/tpf_train_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1ghz/src/tb/tpf_l2_model.sv",
      "build/1ghz/src/tb/tpf_ahb_master.sv",
      "build/1ghz/src/tb/tpf_port_checker.sv",
      "build/1ghz/src/tb/tpf_tb.sv"
    ],
    "inc": [
      "build/1ghz/src/tb"
    ],
    "data": [
      "build/1ghz/src/tests/cases",
      "build/1ghz/src/tb/cases.list"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.000",
      "+test=latency +seed=125 +period_ns=1.000",
      "+test=credits +seed=2 +period_ns=1.000",
      "+test=vectors +cases=build/1ghz/src/tests/cases +cases_list=build/1ghz/src/tb/cases.list +seed=875 +period_ns=1.000",
      "+test=core_reset +seed=525 +period_ns=1.000",
      "+test=fabric_reset +seed=375 +period_ns=1.000",
      "+test=resets +seed=25 +period_ns=1.000",
      "+test=registers +seed=625 +period_ns=1.000",
      "+test=random +seed=3 +period_ns=1.000",
      "+test=drops +cases=build/1ghz/src/tests/cases +seed=4 +period_ns=1.000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1ghz/src/model/tpf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "1ghz/constraints/flow.sdc"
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
