// Chain table. Two ways of 256 sets, indexed by the predecessor's PC hash[7:0], record which
// stream followed which and where. Replay contexts read it through a round-robin grant, and
// the next-stream selector answers two cycles after the grant. Learning and confidence
// feedback update entries by read-modify-write in cycles that no context read takes.
module tpf_chain_table
  import tpf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            sweep_active,
  input  logic [7:0]                      sweep_row,
  input  logic [CONF_W-1:0]               cfg_conf_min,

  // context reads
  input  logic [CONTEXTS-1:0]             rd_req,
  input  logic [CONTEXTS-1:0][HASH_W-1:0] rd_hash,
  output logic [CONTEXTS-1:0]             rd_gnt,
  output logic                            rsp_valid,
  output logic [CTX_W-1:0]                rsp_ctx,
  output logic                            rsp_hit,
  output logic [POS_W-1:0]                rsp_end,
  output logic [HASH_W-1:0]               rsp_succ,
  output logic [POS_W-1:0]                rsp_start,
  output logic [CONF_W-1:0]               rsp_conf,
  output logic [7:0]                      rsp_set,
  output logic                            rsp_way,

  // learning from the front end
  input  logic                            learn_valid,
  input  logic [HASH_W-1:0]               learn_pred,
  input  logic [POS_W-1:0]                learn_end,
  input  logic [HASH_W-1:0]               learn_succ,
  input  logic [POS_W-1:0]                learn_start,

  // hops from the replay contexts
  input  logic                            hop_valid,
  input  logic [STREAM_W-1:0]             hop_stream,
  input  logic [7:0]                      hop_set,
  input  logic                            hop_way,

  // feedback port
  input  logic                            fb_valid,
  input  logic [47:0]                     fb_data,

  // events
  output logic                            ev_chain_learns,
  output logic                            ev_chain_drops,
  output logic                            ev_fb_used,
  output logic                            ev_fb_unused
);

  localparam int LEARN_DEPTH = 4;
  localparam int CONF_DEPTH  = 2;
  localparam int LEARN_W     = 2 * HASH_W + 2 * POS_W;
  localparam int CONF_OP_W   = STREAM_W + 8 + 2;

  logic busy;

  assign busy = rst | sweep_active;

  // context read grant
  logic                grant;
  logic                any_req;
  logic [CONTEXTS-1:0] pick;
  logic [HASH_W-1:0]   grant_hash;
  logic [CTX_W-1:0]    grant_ctx;

  tpf_chain_arbiter #(
    .N (CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .enable (!busy),
    .req    (rd_req),
    .pick   (pick),
    .gnt    (rd_gnt)
  );

  assign grant = rd_gnt != '0;
  assign any_req = rd_req != '0;

  // The address takes the ungated pick, so that reset and sweep stay off the path from
  // rd_req to the macros. A pick during reset or sweep never reaches a macro.
  always_comb begin
    grant_hash = '0;
    grant_ctx = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      grant_hash = grant_hash | ({HASH_W{pick[i]}} & rd_hash[i]);
      grant_ctx = grant_ctx | ({CTX_W{pick[i]}} & CTX_W'(i));
    end
  end

  // feedback port register
  logic                fb_taken;
  logic [STREAM_W-1:0] fb_stream;
  logic                fb_used;

  always_ff @(posedge clk) begin
    if (busy) begin
      fb_taken <= 1'b0;
    end else begin
      fb_taken <= fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    fb_stream <= fb_data[7:1];
    fb_used <= fb_data[0];
  end

  // The line address of a feedback record is not needed, because the hop log finds the
  // entry by stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_W-1:0] fb_line;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fb_line = fb_data[47:8];

  // hop log
  logic       hop_found;
  logic [7:0] hop_found_set;
  logic       hop_found_way;

  tpf_chain_hop_log u_hop_log (
    .clk         (clk),
    .rst         (rst),
    .hop_valid   (hop_valid),
    .hop_stream  (hop_stream),
    .hop_set     (hop_set),
    .hop_way     (hop_way),
    .find_valid  (fb_taken),
    .find_stream (fb_stream),
    .found       (hop_found),
    .found_set   (hop_found_set),
    .found_way   (hop_found_way)
  );

  // update queues
  logic                 learn_full;
  logic                 learn_push;
  logic                 learn_drop;
  logic                 learn_ready;
  logic                 learn_pop;
  logic [LEARN_W-1:0]   learn_head;
  logic                 conf_full;
  logic                 conf_push;
  logic                 conf_drop;
  logic                 conf_ready;
  logic                 conf_pop;
  logic [CONF_OP_W-1:0] conf_head;

  assign learn_push = learn_valid && !busy && !learn_full;
  assign learn_drop = learn_valid && !busy && learn_full;
  assign conf_push = hop_found && !conf_full;
  assign conf_drop = hop_found && conf_full;

  tpf_chain_queue #(
    .WIDTH (LEARN_W),
    .DEPTH (LEARN_DEPTH)
  ) u_learn_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (learn_push),
    .push_data ({learn_pred, learn_end, learn_succ, learn_start}),
    .pop       (learn_pop),
    .full      (learn_full),
    .ready     (learn_ready),
    .head      (learn_head)
  );

  tpf_chain_queue #(
    .WIDTH (CONF_OP_W),
    .DEPTH (CONF_DEPTH)
  ) u_conf_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (conf_push),
    .push_data ({fb_stream, hop_found_set, hop_found_way, fb_used}),
    .pop       (conf_pop),
    .full      (conf_full),
    .ready     (conf_ready),
    .head      (conf_head)
  );

  // macro read data
  logic [1:0][63:0]       ram_rdata;
  logic [1:0]             entry_valid;
  logic [1:0][13:0]       entry_pred;
  logic [1:0][POS_W-1:0]  entry_end;
  logic [1:0][HASH_W-1:0] entry_succ;
  logic [1:0][POS_W-1:0]  entry_start;
  logic [1:0][CONF_W-1:0] entry_conf;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      entry_valid[w] = ram_rdata[w][63];
      entry_pred[w] = ram_rdata[w][62:49];
      entry_end[w] = ram_rdata[w][48:44];
      entry_succ[w] = ram_rdata[w][43:22];
      entry_start[w] = ram_rdata[w][21:17];
      entry_conf[w] = ram_rdata[w][16:15];
    end
  end

  // Bits [14:0] of an entry are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][14:0] entry_zero;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_zero = {ram_rdata[1][14:0], ram_rdata[0][14:0]};

  // read-modify-write
  logic                ram_read;
  logic                ram_write;
  logic                ram_way;
  logic [7:0]          ram_set;
  logic [13:0]         ram_pred;
  logic [POS_W-1:0]    ram_end;
  logic [HASH_W-1:0]   ram_succ;
  logic [POS_W-1:0]    ram_start;
  logic [CONF_W-1:0]   ram_conf;

  tpf_chain_updater u_updater (
    .clk             (clk),
    .rst             (rst),
    .grant           (grant),
    .learn_ready     (learn_ready),
    .learn_pred      (learn_head[LEARN_W-1 -: HASH_W]),
    .learn_end       (learn_head[HASH_W + POS_W +: POS_W]),
    .learn_succ      (learn_head[POS_W +: HASH_W]),
    .learn_start     (learn_head[POS_W-1:0]),
    .learn_pop       (learn_pop),
    .conf_ready      (conf_ready),
    .conf_stream     (conf_head[CONF_OP_W-1 -: STREAM_W]),
    .conf_set        (conf_head[9:2]),
    .conf_way        (conf_head[1]),
    .conf_up         (conf_head[0]),
    .conf_pop        (conf_pop),
    .entry_valid     (entry_valid),
    .entry_pred      (entry_pred),
    .entry_end       (entry_end),
    .entry_succ      (entry_succ),
    .entry_start     (entry_start),
    .entry_conf      (entry_conf),
    .ram_read        (ram_read),
    .ram_write       (ram_write),
    .ram_way         (ram_way),
    .ram_set         (ram_set),
    .ram_pred        (ram_pred),
    .ram_end         (ram_end),
    .ram_succ        (ram_succ),
    .ram_start       (ram_start),
    .ram_conf        (ram_conf),
    .ev_chain_learns (ev_chain_learns)
  );

  // macro ports, context reads first
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  always_comb begin
    ram_ce = {2{grant || ram_read}};
    ram_we = 1'b0;
    ram_addr = any_req ? grant_hash[7:0] : ram_set;
    ram_wdata = {1'b1, ram_pred, ram_end, ram_succ, ram_start, ram_conf, 15'd0};
    if (sweep_active) begin
      ram_ce = {2{!rst}};
      ram_we = 1'b1;
      ram_addr = sweep_row;
      ram_wdata = '0;
    end else if (ram_write) begin
      ram_ce = {ram_way, !ram_way};
      ram_we = 1'b1;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    tpf_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[w]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[w])
    );
  end

  // select stage
  logic              select_valid;
  logic [CTX_W-1:0]  select_ctx;
  logic [HASH_W-1:0] select_hash;
  logic              select_hit;
  logic              select_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      select_ctx <= grant_ctx;
      select_hash <= grant_hash;
    end
  end

  tpf_chain_selector u_selector (
    .valid     (entry_valid),
    .pred      (entry_pred),
    .conf      (entry_conf),
    .want_pred (select_hash[21:8]),
    .conf_min  (cfg_conf_min),
    .hit       (select_hit),
    .way       (select_way)
  );

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      rsp_ctx <= select_ctx;
      rsp_hit <= select_hit;
      rsp_end <= entry_end[select_way];
      rsp_succ <= entry_succ[select_way];
      rsp_start <= entry_start[select_way];
      rsp_conf <= entry_conf[select_way];
      rsp_set <= select_hash[7:0];
      rsp_way <= select_way;
    end
  end

  // events, with a second drop in one cycle counted in the next
  logic [1:0] drops_waiting;
  logic [2:0] drops_now;

  assign drops_now = 3'(drops_waiting) + 3'(learn_drop) + 3'(conf_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_chain_drops <= 1'b0;
      drops_waiting <= 2'd0;
      ev_fb_used <= 1'b0;
      ev_fb_unused <= 1'b0;
    end else begin
      ev_chain_drops <= drops_now != 3'd0;
      drops_waiting <= (drops_now == 3'd0) ? 2'd0 : ((drops_now > 3'd4) ? 2'd3 : 2'(drops_now - 3'd1));
      ev_fb_used <= fb_taken && fb_used;
      ev_fb_unused <= fb_taken && !fb_used;
    end
  end

endmodule
