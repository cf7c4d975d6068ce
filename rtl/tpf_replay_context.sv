// A replay context checks the trigger's history word and then offers the lines that follow
// it, one at a time, keeping the current word and the next one in two buffers so that it can
// offer a line every cycle. With a chain answer it hops to the successor's region after its
// end position, once the trigger word has passed its check. Each sent request stays
// unconfirmed, with its stream, until confirmed. A context whose offers the filter keeps
// dropping ends after FILTER_DEPTH of them in a row.
module tpf_replay_context
  import tpf_pkg::*;
#(
  parameter int FILTER_DEPTH = 48
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                cfg_chain_enable,
  input  logic [3:0]          degree,
  input  logic [15:0]         timeout,

  // allocation by a trigger
  input  logic                alloc,
  input  logic                alloc_read,
  input  logic [1:0]          alloc_bank,
  input  logic [LINE_W-1:0]   trig_line,
  input  logic [HASH_W-1:0]   trig_owner,
  input  logic [WORD_W-1:0]   trig_word,
  output logic                busy,
  output logic                gen,
  output logic [STREAM_W-1:0] stream,
  output logic [WORD_W-1:0]   word,

  // history reads
  output logic                rd_req,
  output logic [STREAM_W-1:0] rd_stream,
  output logic [WORD_W-1:0]   rd_word,
  input  logic                rd_gnt,
  input  logic [3:0][127:0]   bank_data,

  // chain reads
  output logic                chain_req,
  output logic [HASH_W-1:0]   chain_hash,
  input  logic                chain_gnt,
  input  logic                rsp_valid,
  input  logic                rsp_hit,
  input  logic [POS_W-1:0]    rsp_end,
  input  logic [HASH_W-1:0]   rsp_succ,
  input  logic [POS_W-1:0]    rsp_start,
  input  logic [CONF_W-1:0]   rsp_conf,
  input  logic [7:0]          rsp_set,
  input  logic                rsp_way,

  output logic                chain_ready_now,
  output logic                first_cancel,

  // hops
  output logic                hop_req,
  input  logic                hop_gnt,
  output logic [7:0]          hop_set,
  output logic                hop_way,

  // issue
  output logic                cand_valid,
  output logic                cand_first,
  output logic [LINE_W-1:0]   cand_line,
  output logic                cand_chained,
  output logic [CONF_W-1:0]   cand_conf,
  input  logic                sel,
  input  logic                issue_pending,
  input  logic                sent,
  input  logic [STREAM_W-1:0] sent_stream,
  input  logic                dropped,
  output logic                filtered_end,

  // confirmations
  input  logic                confirm_valid,
  input  logic [STREAM_W-1:0] confirm_stream
);

  localparam logic [1:0] W_EMPTY = 2'd0;
  localparam logic [1:0] W_READ  = 2'd1;
  localparam logic [1:0] W_GOOD  = 2'd2;
  localparam logic [1:0] W_STOP  = 2'd3;

  // walk state
  logic [STREAM_W-1:0] owner_bits;
  logic [1:0]          slot;
  logic                lap;
  logic                first_word;
  logic                trig_check;
  logic                started;
  logic                hop_pending;
  logic                trig_hop;

  // word buffers; buffer 1 slot 0 holds the trigger line until the trigger word is checked
  logic [1:0][2:0][LINE_W-1:0] line_buf;
  logic [1:0][1:0]             buf_state;
  logic                        cur;
  logic                        next_succ;
  logic                        succ_lap;

  // read in flight
  logic       rd_q;
  logic       rd_buf;
  logic [3:0] rd_bank_data;
  logic [3:0] rd_bank_check;
  logic       rd_lap;
  logic       rd_adopt;
  logic       rd_trig;
  logic       rd_succ;

  // chain answer
  logic              chain_wait;
  logic [1:0]        ignore;
  logic              answer_known;
  logic              answer_hit;
  logic [POS_W-1:0]  answer_end;
  logic [POS_W-1:0]  answer_start;
  logic [CONF_W-1:0] answer_conf;
  logic [7:0]        hop_set_q;
  logic              hop_way_q;
  logic              cand_chained_q;
  logic [CONF_W-1:0] cand_conf_q;

  // unconfirmed requests
  logic [MAX_DEGREE-1:0]               pend_valid;
  logic [MAX_DEGREE-1:0][STREAM_W-1:0] pend_stream;
  logic [3:0]                          pend_count;
  logic [15:0]                         timer;

  // position checks
  logic [1:0]       cur_state;
  logic [1:0]       next_state;
  logic [POS_W-1:0] pos;
  logic [POS_W-1:0] prev_pos;
  logic             at_end;
  logic             end_in_cur;
  logic             next_wrong;
  logic             flip;

  assign cur_state = buf_state[cur];
  assign next_state = buf_state[!cur];
  assign pos = {word, slot};
  assign prev_pos = (slot == 2'd0) ? {word - 3'd1, 2'd2} : {word, slot - 2'd1};
  assign at_end = answer_known && answer_hit && cfg_chain_enable && pos == answer_end;
  assign end_in_cur = answer_known && answer_hit && cfg_chain_enable
                   && answer_end[4:2] == word && answer_end[1:0] >= slot;
  assign next_wrong = busy && !hop_pending && next_state != W_EMPTY && end_in_cur != next_succ;
  assign flip = sel && !at_end && slot == 2'd2;

  // history read request
  logic want_cur;
  logic want_next;
  logic read_buf;

  // the trigger word is read even when a hop is already pending, because the hop waits for it
  assign want_cur = busy && cur_state == W_EMPTY && (!hop_pending || trig_check);
  assign want_next = busy && cur_state == W_GOOD && next_state == W_EMPTY && !hop_pending;
  assign rd_req = want_cur || want_next;
  assign read_buf = want_cur ? cur : !cur;

  always_comb begin
    if (want_cur) begin
      rd_stream = stream;
      rd_word = word;
    end else if (end_in_cur) begin
      rd_stream = chain_hash[6:0];
      rd_word = answer_start[4:2];
    end else begin
      rd_stream = stream;
      rd_word = word + 3'd1;
    end
  end

  // read data check
  logic [119:0]        read_lines;
  logic [47:0]         read_check;
  logic [STREAM_W-1:0] read_owner;
  logic                land;
  logic                swept;
  logic                word_good;

  // The checked fields (lap, owner, slot 0) take their own copy of the bank select, so that
  // the compare after the SRAM does not wait for the select of all 120 line bits.
  always_comb begin
    read_lines = '0;
    read_check = '0;
    for (int b = 0; b < 4; b++) begin
      read_lines = read_lines | ({120{rd_bank_data[b]}} & bank_data[b][119:0]);
      read_check = read_check | ({48{rd_bank_check[b]}} & {bank_data[b][127:120], bank_data[b][39:0]});
    end
  end

  assign read_owner = rd_succ ? chain_hash[13:7] : owner_bits;

  // A successor's start word takes the lap that it holds, so a word that the sweep wrote
  // (lap 1, line 0 in slot 0) would pass for any successor with owner bits 0. It ends the hop.
  assign swept = read_check[47] && read_check[39:0] == '0;
  assign land = rd_q && buf_state[rd_buf] == W_READ;
  assign word_good = read_check[46:40] == read_owner
                  && (rd_adopt || read_check[47] == rd_lap)
                  && (!rd_trig || read_check[39:0] == line_buf[1][0])
                  && !(rd_adopt && !rd_trig && swept);

  // chain answer
  logic rsp_take;
  logic rsp_skip;
  logic capture;
  logic capture_hop;
  logic hop_at_trigger;

  assign rsp_skip = rsp_valid && ignore != 2'd0;
  assign rsp_take = rsp_valid && ignore == 2'd0;
  assign capture = rsp_take && chain_wait;
  // Before the answer a context has offered at most the first position after the trigger,
  // and that offer is still held in the issue register, where it is cancelled when the
  // trigger position itself is the end position.
  assign hop_at_trigger = rsp_hit && cfg_chain_enable && !cand_chained_q
                       && rsp_end == {word, 2'd0} && slot == (started ? 2'd2 : 2'd1);
  assign capture_hop = hop_at_trigger
                    || (rsp_hit && cfg_chain_enable
                        && ((started && prev_pos == rsp_end) || (sel && pos == rsp_end)));
  assign chain_ready_now = answer_known || capture;
  assign first_cancel = trig_hop || (capture && hop_at_trigger);

  // confirmations and the degree limit
  logic [MAX_DEGREE-1:0] confirm_match;
  logic [MAX_DEGREE-1:0] confirm_pick;
  logic [MAX_DEGREE-1:0] free_pick;
  logic                  confirmed;
  logic                  push;
  logic                  room;

  always_comb begin
    for (int j = 0; j < MAX_DEGREE; j++) begin
      confirm_match[j] = pend_valid[j] && pend_stream[j] == confirm_stream;
    end
    confirm_pick = confirm_match & ~(confirm_match - MAX_DEGREE'(1));
    free_pick = ~pend_valid & (pend_valid + MAX_DEGREE'(1));
  end

  assign confirmed = busy && confirm_valid && confirm_match != '0;
  assign push = busy && sent;
  always_comb begin
    if (issue_pending && sent) begin
      room = pend_count + 4'd2 < degree;
    end else if (issue_pending || sent) begin
      room = pend_count + 4'd1 < degree;
    end else begin
      room = pend_count < degree;
    end
  end

  // candidate
  logic chain_ready;

  assign chain_ready = !started || answer_known || !cfg_chain_enable;
  assign cand_valid = busy && cur_state == W_GOOD && !hop_pending && chain_ready && room
                   && !filtered_end;
  assign cand_chained = cand_chained_q;
  assign cand_first = !started && !cand_chained_q;
  assign cand_conf = cand_conf_q;

  always_comb begin
    case (slot)
      2'd0:    cand_line = line_buf[cur][0];
      2'd1:    cand_line = line_buf[cur][1];
      default: cand_line = line_buf[cur][2];
    endcase
  end

  // end of replay
  logic expire;
  logic stream_end;
  logic release_now;

  assign expire = busy && timer == 16'd1 && !confirmed;
  // A stream that ends keeps its context until its last offer has left the issue register.
  // A trigger word that fails its check ends the context even with a hop pending.
  assign stream_end = busy && cur_state == W_STOP && (!hop_pending || trig_check) && chain_ready
                   && !issue_pending;
  assign release_now = flush || expire || stream_end || filtered_end;

  assign hop_req = busy && hop_pending && !trig_check && !flush && !expire && !filtered_end
                && !(next_succ && next_state == W_READ);
  assign hop_set = hop_set_q;
  assign hop_way = hop_way_q;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      gen <= 1'b0;
    end else if (alloc) begin
      busy <= 1'b1;
      gen <= !gen;
    end else if (release_now) begin
      busy <= 1'b0;
    end
  end

  // position and stream
  always_ff @(posedge clk) begin
    if (alloc) begin
      stream <= trig_owner[6:0];
      owner_bits <= trig_owner[13:7];
      word <= trig_word;
      slot <= 2'd1;
    end else if (hop_gnt) begin
      stream <= chain_hash[6:0];
      owner_bits <= chain_hash[13:7];
      word <= answer_start[4:2];
      slot <= answer_start[1:0];
    end else if (flip) begin
      word <= word + 3'd1;
      slot <= 2'd0;
    end else if (sel && !at_end) begin
      slot <= slot + 2'd1;
    end
  end

  // expected lap of the current word
  always_ff @(posedge clk) begin
    if (hop_gnt && next_succ) begin
      lap <= succ_lap;
    end else if (land && rd_adopt && !rd_succ) begin
      lap <= read_check[47];
    end else if (flip) begin
      lap <= lap ^ (word == 3'd7);
    end
    if (land && rd_succ) begin
      succ_lap <= read_check[47];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= 1'b0;
      trig_check <= 1'b0;
      started <= 1'b0;
      hop_pending <= 1'b0;
      trig_hop <= 1'b0;
      next_succ <= 1'b0;
    end else if (alloc) begin
      first_word <= 1'b1;
      trig_check <= 1'b1;
      started <= 1'b0;
      hop_pending <= 1'b0;
      trig_hop <= 1'b0;
      next_succ <= 1'b0;
    end else if (hop_gnt) begin
      first_word <= !next_succ;
      trig_check <= 1'b0;
      started <= 1'b0;
      hop_pending <= 1'b0;
      trig_hop <= 1'b0;
      next_succ <= 1'b0;
    end else begin
      // a failing trigger word keeps trig_check set, which holds off the hop
      if (land && rd_adopt && !rd_succ) begin
        first_word <= 1'b0;
      end
      if (land && rd_trig && word_good) begin
        trig_check <= 1'b0;
      end
      if (sel) begin
        started <= 1'b1;
      end
      if ((capture && capture_hop) || (sel && at_end)) begin
        hop_pending <= 1'b1;
      end
      if (capture && hop_at_trigger) begin
        trig_hop <= 1'b1;
      end
      if (next_wrong || (flip && next_succ)) begin
        next_succ <= 1'b0;
      end else if (rd_gnt && !want_cur && end_in_cur) begin
        next_succ <= 1'b1;
      end
    end
  end

  // buffer states
  logic [1:0][1:0] buf_state_next;
  logic            cur_next;

  always_comb begin
    buf_state_next = buf_state;
    cur_next = cur;
    if (land) begin
      buf_state_next[rd_buf] = word_good ? W_GOOD : W_STOP;
    end
    if (rd_gnt) begin
      buf_state_next[read_buf] = W_READ;
    end
    if (flip) begin
      buf_state_next[cur] = W_EMPTY;
      if (next_succ) begin
        buf_state_next[!cur] = W_EMPTY;
      end
      cur_next = !cur;
    end
    if (next_wrong) begin
      buf_state_next[!cur] = W_EMPTY;
    end
    if (hop_gnt) begin
      if (next_succ) begin
        buf_state_next[cur] = W_EMPTY;
        cur_next = !cur;
      end else begin
        buf_state_next = {W_EMPTY, W_EMPTY};
      end
    end
    if (alloc) begin
      buf_state_next = {W_EMPTY, alloc_read ? W_READ : W_EMPTY};
      cur_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state <= {W_EMPTY, W_EMPTY};
      cur <= 1'b0;
    end else begin
      buf_state <= buf_state_next;
      cur <= cur_next;
    end
  end

  // buffer data
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (land && rd_buf == 1'(b)) begin
        line_buf[b] <= read_lines;
      end
    end
    if (alloc) begin
      line_buf[1][0] <= trig_line;
    end
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_q <= 1'b0;
    end else if (alloc) begin
      rd_q <= alloc_read;
    end else begin
      rd_q <= rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      rd_buf <= 1'b0;
      rd_bank_data <= 4'b0001 << alloc_bank;
      rd_bank_check <= 4'b0001 << alloc_bank;
      rd_lap <= 1'b0;
      rd_adopt <= 1'b1;
      rd_trig <= 1'b1;
      rd_succ <= 1'b0;
    end else if (rd_gnt) begin
      rd_buf <= read_buf;
      rd_bank_data <= 4'b0001 << (rd_stream[1:0] + rd_word[1:0]);
      rd_bank_check <= 4'b0001 << (rd_stream[1:0] + rd_word[1:0]);
      rd_lap <= want_cur ? lap : lap ^ (word == 3'd7);
      rd_adopt <= want_cur ? first_word : end_in_cur;
      rd_trig <= want_cur && trig_check;
      rd_succ <= !want_cur && end_in_cur;
    end
  end

  // chain request and answer
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_req <= 1'b0;
      chain_wait <= 1'b0;
      ignore <= 2'd0;
      answer_known <= 1'b0;
    end else begin
      if (alloc || release_now) begin
        // responses still due to the previous occupant are dropped when they arrive
        ignore <= ignore - {1'b0, rsp_skip}
                + {1'b0, chain_wait && !rsp_take}
                + {1'b0, chain_req && chain_gnt};
        chain_wait <= 1'b0;
      end else begin
        ignore <= ignore - {1'b0, rsp_skip};
        if (chain_req && chain_gnt) begin
          chain_wait <= 1'b1;
        end else if (rsp_take) begin
          chain_wait <= 1'b0;
        end
      end
      if (alloc || hop_gnt) begin
        chain_req <= 1'b1;
      end else if (release_now || chain_gnt) begin
        chain_req <= 1'b0;
      end
      if (alloc || hop_gnt) begin
        answer_known <= 1'b0;
      end else if (capture) begin
        answer_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      chain_hash <= trig_owner;
    end else if (capture && rsp_hit) begin
      chain_hash <= rsp_succ;
    end
    if (capture) begin
      answer_hit <= rsp_hit;
      answer_end <= rsp_end;
      answer_start <= rsp_start;
      answer_conf <= rsp_conf;
      hop_set_q <= rsp_set;
      hop_way_q <= rsp_way;
    end
    if (alloc) begin
      cand_chained_q <= 1'b0;
      cand_conf_q <= '0;
    end else if (hop_gnt) begin
      cand_chained_q <= 1'b1;
      cand_conf_q <= answer_conf;
    end
  end

  // unconfirmed requests and timeout
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= '0;
      pend_count <= 4'd0;
    end else if (alloc) begin
      pend_valid <= '0;
      pend_count <= 4'd0;
    end else begin
      pend_valid <= (pend_valid & ~(confirmed ? confirm_pick : '0)) | (push ? free_pick : '0);
      pend_count <= pend_count + {3'd0, push} - {3'd0, confirmed};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < MAX_DEGREE; j++) begin
      if (push && free_pick[j]) begin
        pend_stream[j] <= sent_stream;
      end
    end
    if (alloc || confirmed) begin
      timer <= timeout;
    end else if (busy) begin
      timer <= timer - 16'd1;
    end
  end

  // Offers dropped by the filter since the latest request sent, across hops. Drops and sends
  // arrive a cycle late, from registers, to keep the filter compare off this path, and the
  // engine discards whatever this context has in the issue register when the last drop arrives.
  localparam int FILTERED_W = $clog2(FILTER_DEPTH);

  logic [FILTERED_W-1:0] filtered_count;

  assign filtered_end = busy && dropped && filtered_count == FILTERED_W'(FILTER_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (alloc || sent) begin
      filtered_count <= '0;
    end else if (dropped) begin
      filtered_count <= filtered_count + FILTERED_W'(1);
    end
  end

endmodule
