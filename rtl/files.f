// RTL of quartzsite_tpf, package first
rtl/tpf_pkg.sv
rtl/quartzsite_tpf.sv
rtl/tpf_reset_sync.sv
rtl/tpf_sync2.sv
rtl/tpf_sweep.sv
rtl/tpf_sram_256x64.sv
rtl/tpf_sram_256x128.sv
rtl/tpf_regfile_128x64.sv
rtl/tpf_train_frontend.sv
rtl/tpf_stream_order.sv
rtl/tpf_history_writer.sv
rtl/tpf_index_table.sv
rtl/tpf_chain_table.sv
rtl/tpf_chain_arbiter.sv
rtl/tpf_chain_selector.sv
rtl/tpf_chain_queue.sv
rtl/tpf_chain_updater.sv
rtl/tpf_chain_hop_log.sv
rtl/tpf_replay_engine.sv
rtl/tpf_history_buffer.sv
rtl/tpf_replay_context.sv
rtl/tpf_issue_arbiter.sv
rtl/tpf_issue_filter.sv
rtl/tpf_request_port.sv
rtl/tpf_reg_block.sv
rtl/tpf_ahb_bridge.sv
