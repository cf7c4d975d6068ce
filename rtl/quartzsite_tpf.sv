// Quartzsite-TPF, the stream-chaining temporal prefetcher of one L2 controller.
// Training records build per-stream history; a demand miss that hits the index starts a
// replay context, which issues the lines that followed last time and hops across streams
// through the chain table.
module quartzsite_tpf
  import tpf_pkg::*;
#(
  parameter int FILTER_DEPTH = 48
) (
  // clocks, resets and scan
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  // scan_en and scan_in are connected when the scan flip-flops are swapped in after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // training
  input  logic        train_valid,
  output logic        train_ready,
  input  logic [63:0] train_data,

  // feedback
  input  logic        fb_valid,
  input  logic [47:0] fb_data,

  // prefetch request
  output logic        pf_valid,
  output logic [49:0] pf_data,
  input  logic        pf_credit,

  // AHB-Lite register port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // resets
  logic core_rst;
  logic fabric_rst;

  tpf_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  tpf_reset_sync u_fabric_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  // SRAM sweep after a core reset
  logic       sweep_active;
  logic [7:0] sweep_row;

  tpf_sweep u_sweep (
    .clk    (core_clk),
    .rst    (core_rst),
    .active (sweep_active),
    .row    (sweep_row)
  );

  // configuration
  logic        cfg_enable;
  logic        cfg_chain_enable;
  logic [3:0]  cfg_degree;
  logic [15:0] cfg_quiet;
  logic [15:0] cfg_learn_window;
  logic [15:0] cfg_timeout;
  logic [1:0]  cfg_conf_min;
  logic [EVENTS-1:0] events;

  // front end to index and replay
  logic                lookup_valid;
  logic [LINE_W-1:0]   lookup_line;
  logic                confirm_valid;
  logic [STREAM_W-1:0] confirm_stream;

  // history writes
  logic                hist_wr_valid;
  logic [STREAM_W-1:0] hist_wr_stream;
  logic [WORD_W-1:0]   hist_wr_word;
  logic [127:0]        hist_wr_data;

  // index inserts
  logic                ins_valid;
  logic                ins_urgent;
  logic                ins_ready;
  logic [LINE_W-1:0]   ins_line;
  logic [HASH_W-1:0]   ins_owner;
  logic [WORD_W-1:0]   ins_word;

  // chain learning
  logic                learn_valid;
  logic [HASH_W-1:0]   learn_pred;
  logic [POS_W-1:0]    learn_end;
  logic [HASH_W-1:0]   learn_succ;
  logic [POS_W-1:0]    learn_start;

  // triggers
  logic                trig_valid;
  logic [LINE_W-1:0]   trig_line;
  logic [HASH_W-1:0]   trig_owner;
  logic [WORD_W-1:0]   trig_word;

  // chain reads and hops
  logic [CONTEXTS-1:0]             chain_rd_req;
  logic [CONTEXTS-1:0][HASH_W-1:0] chain_rd_hash;
  logic [CONTEXTS-1:0]             chain_rd_gnt;
  logic                            chain_rsp_valid;
  logic [CTX_W-1:0]                chain_rsp_ctx;
  logic                            chain_rsp_hit;
  logic [POS_W-1:0]                chain_rsp_end;
  logic [HASH_W-1:0]               chain_rsp_succ;
  logic [POS_W-1:0]                chain_rsp_start;
  logic [CONF_W-1:0]               chain_rsp_conf;
  logic [7:0]                      chain_rsp_set;
  logic                            chain_rsp_way;
  logic                            hop_valid;
  logic [STREAM_W-1:0]             hop_stream;
  logic [7:0]                      hop_set;
  logic                            hop_way;

  // register crossing
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        core_busy;

  tpf_train_frontend u_frontend (
    .clk              (core_clk),
    .rst              (core_rst),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .cfg_quiet        (cfg_quiet),
    .cfg_learn_window (cfg_learn_window),
    .train_valid      (train_valid),
    .train_ready      (train_ready),
    .train_data       (train_data),
    .lookup_valid     (lookup_valid),
    .lookup_line      (lookup_line),
    .confirm_valid    (confirm_valid),
    .confirm_stream   (confirm_stream),
    .hist_wr_valid    (hist_wr_valid),
    .hist_wr_stream   (hist_wr_stream),
    .hist_wr_word     (hist_wr_word),
    .hist_wr_data     (hist_wr_data),
    .ins_valid        (ins_valid),
    .ins_urgent       (ins_urgent),
    .ins_ready        (ins_ready),
    .ins_line         (ins_line),
    .ins_owner        (ins_owner),
    .ins_word         (ins_word),
    .learn_valid      (learn_valid),
    .learn_pred       (learn_pred),
    .learn_end        (learn_end),
    .learn_succ       (learn_succ),
    .learn_start      (learn_start),
    .ev_records       (events[EV_RECORDS]),
    .ev_misses        (events[EV_MISSES]),
    .ev_hist_writes   (events[EV_HIST_WRITES]),
    .ev_hist_drops    (events[EV_HIST_DROPS]),
    .ev_insert_drops  (events[EV_INSERT_DROPS])
  );

  tpf_index_table u_index (
    .clk             (core_clk),
    .rst             (core_rst),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .lookup_valid    (lookup_valid),
    .lookup_line     (lookup_line),
    .ins_valid       (ins_valid),
    .ins_urgent      (ins_urgent),
    .ins_ready       (ins_ready),
    .ins_line        (ins_line),
    .ins_owner       (ins_owner),
    .ins_word        (ins_word),
    .trig_valid      (trig_valid),
    .trig_line       (trig_line),
    .trig_owner      (trig_owner),
    .trig_word       (trig_word),
    .ev_lookup_hits  (events[EV_LOOKUP_HITS]),
    .ev_lookup_drops (events[EV_LOOKUP_DROPS]),
    .ev_inserts      (events[EV_INSERTS])
  );

  tpf_chain_table u_chain (
    .clk             (core_clk),
    .rst             (core_rst),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .cfg_conf_min    (cfg_conf_min),
    .rd_req          (chain_rd_req),
    .rd_hash         (chain_rd_hash),
    .rd_gnt          (chain_rd_gnt),
    .rsp_valid       (chain_rsp_valid),
    .rsp_ctx         (chain_rsp_ctx),
    .rsp_hit         (chain_rsp_hit),
    .rsp_end         (chain_rsp_end),
    .rsp_succ        (chain_rsp_succ),
    .rsp_start       (chain_rsp_start),
    .rsp_conf        (chain_rsp_conf),
    .rsp_set         (chain_rsp_set),
    .rsp_way         (chain_rsp_way),
    .learn_valid     (learn_valid),
    .learn_pred      (learn_pred),
    .learn_end       (learn_end),
    .learn_succ      (learn_succ),
    .learn_start     (learn_start),
    .hop_valid       (hop_valid),
    .hop_stream      (hop_stream),
    .hop_set         (hop_set),
    .hop_way         (hop_way),
    .fb_valid        (fb_valid),
    .fb_data         (fb_data),
    .ev_chain_learns (events[EV_CHAIN_LEARNS]),
    .ev_chain_drops  (events[EV_CHAIN_DROPS]),
    .ev_fb_used      (events[EV_FB_USED]),
    .ev_fb_unused    (events[EV_FB_UNUSED])
  );

  tpf_replay_engine #(
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_replay (
    .clk              (core_clk),
    .rst              (core_rst),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .cfg_enable       (cfg_enable),
    .cfg_chain_enable (cfg_chain_enable),
    .cfg_degree       (cfg_degree),
    .cfg_timeout      (cfg_timeout),
    .trig_valid       (trig_valid),
    .trig_line        (trig_line),
    .trig_owner       (trig_owner),
    .trig_word        (trig_word),
    .confirm_valid    (confirm_valid),
    .confirm_stream   (confirm_stream),
    .hist_wr_valid    (hist_wr_valid),
    .hist_wr_stream   (hist_wr_stream),
    .hist_wr_word     (hist_wr_word),
    .hist_wr_data     (hist_wr_data),
    .chain_rd_req     (chain_rd_req),
    .chain_rd_hash    (chain_rd_hash),
    .chain_rd_gnt     (chain_rd_gnt),
    .chain_rsp_valid  (chain_rsp_valid),
    .chain_rsp_ctx    (chain_rsp_ctx),
    .chain_rsp_hit    (chain_rsp_hit),
    .chain_rsp_end    (chain_rsp_end),
    .chain_rsp_succ   (chain_rsp_succ),
    .chain_rsp_start  (chain_rsp_start),
    .chain_rsp_conf   (chain_rsp_conf),
    .chain_rsp_set    (chain_rsp_set),
    .chain_rsp_way    (chain_rsp_way),
    .hop_valid        (hop_valid),
    .hop_stream       (hop_stream),
    .hop_set          (hop_set),
    .hop_way          (hop_way),
    .pf_valid         (pf_valid),
    .pf_data          (pf_data),
    .pf_credit        (pf_credit),
    .ev_hops          (events[EV_HOPS]),
    .ev_requests      (events[EV_REQUESTS]),
    .ev_filter_drops  (events[EV_FILTER_DROPS]),
    .ev_contexts      (events[EV_CONTEXTS])
  );

  tpf_reg_block u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .sweep_active     (sweep_active),
    .events           (events),
    .req              (reg_req),
    .addr             (reg_addr),
    .write            (reg_write),
    .wdata            (reg_wdata),
    .ack              (reg_ack),
    .rdata            (reg_rdata),
    .err              (reg_err),
    .core_busy        (core_busy),
    .cfg_enable       (cfg_enable),
    .cfg_chain_enable (cfg_chain_enable),
    .cfg_degree       (cfg_degree),
    .cfg_quiet        (cfg_quiet),
    .cfg_learn_window (cfg_learn_window),
    .cfg_timeout      (cfg_timeout),
    .cfg_conf_min     (cfg_conf_min)
  );

  tpf_ahb_bridge u_bridge (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (reg_req),
    .addr          (reg_addr),
    .write         (reg_write),
    .wdata         (reg_wdata),
    .ack           (reg_ack),
    .rdata         (reg_rdata),
    .err           (reg_err),
    .core_busy     (core_busy)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
