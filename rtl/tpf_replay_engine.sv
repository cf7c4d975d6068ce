// Replay engine: a trigger from the index starts one of eight contexts on a history word,
// the contexts offer the lines that followed it, and one candidate a cycle goes through the
// issue register, the recent-prefetch filter and the credit check to the request port.
// The history banks, the chain reads and the hop reports are shared by the contexts here.
module tpf_replay_engine
  import tpf_pkg::*;
#(
  parameter int FILTER_DEPTH = 40
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            sweep_active,
  input  logic [7:0]                      sweep_row,

  // configuration
  input  logic                            cfg_enable,
  input  logic                            cfg_chain_enable,
  input  logic [3:0]                      cfg_degree,
  input  logic [15:0]                     cfg_timeout,

  // triggers from the index
  input  logic                            trig_valid,
  input  logic [LINE_W-1:0]               trig_line,
  input  logic [HASH_W-1:0]               trig_owner,
  input  logic [WORD_W-1:0]               trig_word,

  // prefetch hits from the front end
  input  logic                            confirm_valid,
  input  logic [STREAM_W-1:0]             confirm_stream,

  // history writes
  input  logic                            hist_wr_valid,
  input  logic [STREAM_W-1:0]             hist_wr_stream,
  input  logic [WORD_W-1:0]               hist_wr_word,
  input  logic [127:0]                    hist_wr_data,

  // chain reads
  output logic [CONTEXTS-1:0]             chain_rd_req,
  output logic [CONTEXTS-1:0][HASH_W-1:0] chain_rd_hash,
  input  logic [CONTEXTS-1:0]             chain_rd_gnt,
  input  logic                            chain_rsp_valid,
  input  logic [CTX_W-1:0]                chain_rsp_ctx,
  input  logic                            chain_rsp_hit,
  input  logic [POS_W-1:0]                chain_rsp_end,
  input  logic [HASH_W-1:0]               chain_rsp_succ,
  input  logic [POS_W-1:0]                chain_rsp_start,
  input  logic [CONF_W-1:0]               chain_rsp_conf,
  input  logic [7:0]                      chain_rsp_set,
  input  logic                            chain_rsp_way,

  // hop reports
  output logic                            hop_valid,
  output logic [STREAM_W-1:0]             hop_stream,
  output logic [7:0]                      hop_set,
  output logic                            hop_way,

  // prefetch request port
  output logic                            pf_valid,
  output logic [49:0]                     pf_data,
  input  logic                            pf_credit,

  // events
  output logic                            ev_hops,
  output logic                            ev_requests,
  output logic                            ev_filter_drops,
  output logic                            ev_contexts
);

  // effective settings
  logic [3:0]  degree;
  logic [15:0] timeout;
  logic        flush;

  always_comb begin
    if (cfg_degree == 4'd0) begin
      degree = 4'd1;
    end else if (cfg_degree > 4'd8) begin
      degree = 4'd8;
    end else begin
      degree = cfg_degree;
    end
  end

  assign timeout = (cfg_timeout == 16'd0) ? 16'd1 : cfg_timeout;
  assign flush = sweep_active || !cfg_enable;

  // context outputs
  logic [CONTEXTS-1:0]                busy;
  logic [CONTEXTS-1:0]                gen;
  logic [CONTEXTS-1:0][STREAM_W-1:0]  stream;
  logic [CONTEXTS-1:0][WORD_W-1:0]    word;
  logic [CONTEXTS-1:0]                ctx_rd_req;
  logic [CONTEXTS-1:0][STREAM_W-1:0]  ctx_rd_stream;
  logic [CONTEXTS-1:0][WORD_W-1:0]    ctx_rd_word;
  logic [CONTEXTS-1:0]                chain_ready_now;
  logic [CONTEXTS-1:0]                first_cancel;
  logic [CONTEXTS-1:0]                hop_req;
  logic [CONTEXTS-1:0][7:0]           ctx_hop_set;
  logic [CONTEXTS-1:0]                ctx_hop_way;
  logic [CONTEXTS-1:0]                cand_valid;
  logic [CONTEXTS-1:0]                cand_first;
  logic [CONTEXTS-1:0][LINE_W-1:0]    cand_line;
  logic [CONTEXTS-1:0]                cand_chained;
  logic [CONTEXTS-1:0][CONF_W-1:0]    cand_conf;
  logic [CONTEXTS-1:0]                filtered_end;

  // trigger: skip a stream and word that a context replays now
  logic                trig_go;
  logic [CONTEXTS-1:0] replaying;
  logic                alloc_any;

  assign trig_go = trig_valid && cfg_enable && !sweep_active;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      replaying[c] = busy[c] && stream[c] == trig_owner[6:0] && word[c] == trig_word;
    end
  end

  assign alloc_any = trig_go && replaying == '0;

  // victim: the lowest free context, else the one allocated longest ago
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;
  logic [CONTEXTS-1:0]               oldest;
  logic [CONTEXTS-1:0]               first_free;
  logic [CONTEXTS-1:0]               victim;
  logic [CONTEXTS-1:0]               alloc;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != i && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    first_free = ~busy & (busy + CONTEXTS'(1));
    victim = (busy != '1) ? first_free : oldest;
    alloc = alloc_any ? victim : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else if (alloc_any) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          if (victim[i] && j != i) begin
            older[i][j] <= 1'b0;
          end else if (victim[j] && j != i) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // history buffer; reader 0 is the trigger word, readers 1 to 8 the contexts
  localparam int READERS = CONTEXTS + 1;

  logic [READERS-1:0]               hist_rd_req;
  logic [READERS-1:0][STREAM_W-1:0] hist_rd_stream;
  logic [READERS-1:0][WORD_W-1:0]   hist_rd_word;
  logic [READERS-1:0]               hist_rd_gnt;
  logic [3:0][127:0]                bank_data;
  logic [1:0]                       trig_bank;

  assign hist_rd_req = {ctx_rd_req, alloc_any};
  assign hist_rd_stream = {ctx_rd_stream, trig_owner[6:0]};
  assign hist_rd_word = {ctx_rd_word, trig_word};
  assign trig_bank = trig_owner[1:0] + trig_word[1:0];

  tpf_history_buffer #(
    .READERS (READERS)
  ) u_history (
    .clk          (clk),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .wr_valid     (hist_wr_valid),
    .wr_stream    (hist_wr_stream),
    .wr_word      (hist_wr_word),
    .wr_data      (hist_wr_data),
    .rd_req       (hist_rd_req),
    .rd_stream    (hist_rd_stream),
    .rd_word      (hist_rd_word),
    .rd_gnt       (hist_rd_gnt),
    .rd_data      (bank_data)
  );

  // chain answers by context
  logic [CONTEXTS-1:0] rsp_here;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      rsp_here[c] = chain_rsp_valid && chain_rsp_ctx == CTX_W'(c);
    end
  end

  // one hop report a cycle, lowest context first; a context taken by a trigger does not hop
  logic [CONTEXTS-1:0] hop_ask;
  logic [CONTEXTS-1:0] hop_gnt;

  assign hop_ask = hop_req & ~alloc;
  assign hop_gnt = hop_ask & ~(hop_ask - CONTEXTS'(1));

  // issue register state seen by the contexts
  logic                issue_valid;
  logic [CTX_W-1:0]    issue_ctx;
  logic                issue_gen;
  logic                issue_first;
  logic [LINE_W-1:0]   issue_line;
  logic [STREAM_W-1:0] issue_stream;
  logic                issue_chained;
  logic [CONF_W-1:0]   issue_conf;
  logic [CONTEXTS-1:0] sel;
  logic [CONTEXTS-1:0] issue_pending;
  logic                sent_q;
  logic [CTX_W-1:0]    sent_ctx;
  logic                sent_gen;
  logic [STREAM_W-1:0] sent_stream;
  logic [CONTEXTS-1:0] sent_here;
  logic [CONTEXTS-1:0] dropped_here;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_pending[c] = issue_valid && issue_ctx == CTX_W'(c) && issue_gen == gen[c];
      sent_here[c] = sent_q && sent_ctx == CTX_W'(c) && sent_gen == gen[c];
      dropped_here[c] = ev_filter_drops && sent_ctx == CTX_W'(c) && sent_gen == gen[c];
    end
  end

  // contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    tpf_replay_context #(
      .FILTER_DEPTH (FILTER_DEPTH)
    ) u_context (
      .clk              (clk),
      .rst              (rst),
      .flush            (flush),
      .cfg_chain_enable (cfg_chain_enable),
      .degree           (degree),
      .timeout          (timeout),
      .alloc            (alloc[c]),
      .alloc_read       (hist_rd_gnt[0]),
      .alloc_bank       (trig_bank),
      .trig_line        (trig_line),
      .trig_owner       (trig_owner),
      .trig_word        (trig_word),
      .busy             (busy[c]),
      .gen              (gen[c]),
      .stream           (stream[c]),
      .word             (word[c]),
      .rd_req           (ctx_rd_req[c]),
      .rd_stream        (ctx_rd_stream[c]),
      .rd_word          (ctx_rd_word[c]),
      .rd_gnt           (hist_rd_gnt[c+1]),
      .bank_data        (bank_data),
      .chain_req        (chain_rd_req[c]),
      .chain_hash       (chain_rd_hash[c]),
      .chain_gnt        (chain_rd_gnt[c]),
      .rsp_valid        (rsp_here[c]),
      .rsp_hit          (chain_rsp_hit),
      .rsp_end          (chain_rsp_end),
      .rsp_succ         (chain_rsp_succ),
      .rsp_start        (chain_rsp_start),
      .rsp_conf         (chain_rsp_conf),
      .rsp_set          (chain_rsp_set),
      .rsp_way          (chain_rsp_way),
      .chain_ready_now  (chain_ready_now[c]),
      .first_cancel     (first_cancel[c]),
      .hop_req          (hop_req[c]),
      .hop_gnt          (hop_gnt[c]),
      .hop_set          (ctx_hop_set[c]),
      .hop_way          (ctx_hop_way[c]),
      .cand_valid       (cand_valid[c]),
      .cand_first       (cand_first[c]),
      .cand_line        (cand_line[c]),
      .cand_chained     (cand_chained[c]),
      .cand_conf        (cand_conf[c]),
      .sel              (sel[c]),
      .issue_pending    (issue_pending[c]),
      .sent             (sent_here[c]),
      .sent_stream      (sent_stream),
      .dropped          (dropped_here[c]),
      .filtered_end     (filtered_end[c]),
      .confirm_valid    (confirm_valid),
      .confirm_stream   (confirm_stream)
    );
  end

  // issue register, filter and credit check
  logic discard;
  logic first_hold;
  logic live;
  logic dup;
  logic avail;
  logic load;
  logic drop;
  logic take;

  // The first offer after a trigger leaves the issue register only with the chain answer,
  // which may say that the trigger position is the end position; the answer arriving in
  // this cycle is used directly so that the first request keeps its latency.
  assign first_hold = issue_first && cfg_chain_enable && !chain_ready_now[issue_ctx];
  assign discard = issue_valid
                && (!busy[issue_ctx] || gen[issue_ctx] != issue_gen
                    || (issue_first && first_cancel[issue_ctx]) || filtered_end[issue_ctx]);
  assign live = issue_valid && !discard && !first_hold;
  assign drop = live && dup;

  // the arbiter waits while a candidate holds the issue register without a credit
  assign take = !issue_valid || (avail && !first_hold);

  tpf_issue_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .cand_valid    (cand_valid),
    .cand_line     (cand_line),
    .cand_stream   (stream),
    .cand_chained  (cand_chained),
    .cand_conf     (cand_conf),
    .cand_gen      (gen),
    .cand_first    (cand_first),
    .sel           (sel),
    .take          (take),
    .clear         (discard || load || drop),
    .issue_valid   (issue_valid),
    .issue_ctx     (issue_ctx),
    .issue_gen     (issue_gen),
    .issue_first   (issue_first),
    .issue_line    (issue_line),
    .issue_stream  (issue_stream),
    .issue_chained (issue_chained),
    .issue_conf    (issue_conf)
  );

  tpf_issue_filter #(
    .DEPTH (FILTER_DEPTH)
  ) u_filter (
    .clk        (clk),
    .rst        (rst),
    .check_line (issue_line),
    .hit        (dup),
    .write      (load),
    .write_line (issue_line)
  );

  tpf_request_port u_port (
    .clk          (clk),
    .rst          (rst),
    .sweep_active (sweep_active),
    .offer        (live && !dup),
    .offer_data   ({issue_line, issue_stream, issue_chained, issue_conf}),
    .avail        (avail),
    .load         (load),
    .pf_valid     (pf_valid),
    .pf_data      (pf_data),
    .pf_credit    (pf_credit)
  );

  // Sent requests become unconfirmed in their context one cycle later, and dropped offers
  // reach their context's count then. The issue register's context is kept for every live
  // offer, so that a drop (ev_filter_drops) finds its context as a send does.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      sent_ctx <= issue_ctx;
      sent_gen <= issue_gen;
      sent_stream <= issue_stream;
    end
  end

  // hop report
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= hop_gnt != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (hop_gnt[c]) begin
        hop_stream <= chain_rd_hash[c][6:0];
        hop_set <= ctx_hop_set[c];
        hop_way <= ctx_hop_way[c];
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_requests <= 1'b0;
      ev_filter_drops <= 1'b0;
      ev_contexts <= 1'b0;
    end else begin
      ev_requests <= load;
      ev_filter_drops <= drop;
      ev_contexts <= alloc_any;
    end
  end

  assign ev_hops = hop_valid;

endmodule
