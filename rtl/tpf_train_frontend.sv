// Training front end. In cycle 1 a record is matched against 16 stream entries (8 active
// slots and the quiet list) and the write-back register, and the stream table is read for a
// stream found in none of them. In cycle 2 the record's line is appended to its entry, and
// completed words go to the history writer. The oldest entry leaves through the write-back
// register, which writes the stream table, when it has been quiet long enough (a flush, which
// may learn a chain transition) or when an eviction finds the quiet list full.
module tpf_train_frontend
  import tpf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                sweep_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          sweep_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]         cfg_quiet,
  input  logic [15:0]         cfg_learn_window,

  input  logic                train_valid,
  output logic                train_ready,
  input  logic [63:0]         train_data,

  output logic                lookup_valid,
  output logic [LINE_W-1:0]   lookup_line,
  output logic                confirm_valid,
  output logic [STREAM_W-1:0] confirm_stream,

  output logic                hist_wr_valid,
  output logic [STREAM_W-1:0] hist_wr_stream,
  output logic [WORD_W-1:0]   hist_wr_word,
  output logic [127:0]        hist_wr_data,

  output logic                ins_valid,
  output logic                ins_urgent,
  input  logic                ins_ready,
  output logic [LINE_W-1:0]   ins_line,
  output logic [HASH_W-1:0]   ins_owner,
  output logic [WORD_W-1:0]   ins_word,

  output logic                learn_valid,
  output logic [HASH_W-1:0]   learn_pred,
  output logic [POS_W-1:0]    learn_end,
  output logic [HASH_W-1:0]   learn_succ,
  output logic [POS_W-1:0]    learn_start,

  output logic                ev_records,
  output logic                ev_misses,
  output logic                ev_hist_writes,
  output logic                ev_hist_drops,
  output logic                ev_insert_drops
);

  localparam int ENTRIES = SLOTS + QUIET_LIST;
  localparam int TAG_W = HASH_W - STREAM_W;
  localparam int IDLE_W = 16;
  localparam int COUNT_W = 4;

  // State of a stream between records, as kept in an entry and in the stream table. A flush
  // leaves the partial word in place, so that later lines complete it, and clears pending, so
  // that a stream which records nothing more is not padded again at its next flush.
  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [LINE_W-1:0] last;
    logic [LINE_W-1:0] first;
    logic [WORD_W-1:0] word;
    logic [1:0]        slot;
    logic              lap;
    logic              pending;
  } stream_state_t;

  // first stream allocated after an entry's latest record
  typedef struct packed {
    logic              valid;
    logic              learn;
    logic [HASH_W-1:0] owner;
    logic [POS_W-1:0]  start;
  } successor_t;

  // Input register. train_ready is its flag gated by the reset itself, so that it is low in
  // the first cycle of the reset. Only the synchronizer's second stage may drive logic, and the
  // flag alone would fall one edge later.
  logic                ready_q;
  logic                record_valid;
  logic [LINE_W-1:0]   record_line;
  logic [HASH_W-1:0]   record_hash;
  logic [STREAM_W-1:0] record_stream;
  logic [STREAM_W-1:0] search_stream [2];

  assign train_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      record_valid <= 1'b0;
      lookup_valid <= 1'b0;
      confirm_valid <= 1'b0;
    end else begin
      ready_q <= ~sweep_active;
      record_valid <= train_valid & train_ready & (~train_data[1] | train_data[0]);
      lookup_valid <= train_valid & train_ready & ~train_data[1];
      confirm_valid <= train_valid & train_ready & train_data[0];
    end
  end

  // The search compares take two copies of the stream of their own, each for half of the
  // entries, because the claim enable that follows them fans out to every bit of an entry.
  always_ff @(posedge clk) begin
    record_line <= train_data[63:24];
    record_hash <= train_data[23:2];
    search_stream[0] <= train_data[8:2];
    search_stream[1] <= train_data[8:2];
  end

  assign record_stream = record_hash[STREAM_W-1:0];
  assign lookup_line = record_line;
  assign confirm_stream = record_stream;
  assign ev_records = record_valid;
  assign ev_misses = lookup_valid;

  // QUIET less one, with 0 acting as 1, because an entry's idle count starts a cycle after its
  // record
  logic [IDLE_W-1:0] quiet_limit;

  always_ff @(posedge clk) begin
    quiet_limit <= (cfg_quiet == '0) ? '0 : cfg_quiet - 16'd1;
  end

  // stream entries
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_active;
  logic [STREAM_W-1:0] entry_stream [ENTRIES];
  stream_state_t       entry_state [ENTRIES];
  logic [IDLE_W-1:0]   entry_idle [ENTRIES];
  successor_t          entry_successor [ENTRIES];
  logic [COUNT_W-1:0]  active_count;
  logic [COUNT_W-1:0]  quiet_count;

  // write-back register
  logic                writeback_valid;
  logic                writeback_flush;
  logic                writeback_in_window;
  logic [STREAM_W-1:0] writeback_stream;
  stream_state_t       writeback_state;
  successor_t          writeback_successor;

  // append stage
  logic                append_valid;
  logic                append_from_table;
  logic                append_allocated;
  logic [ENTRIES-1:0]  append_entry;
  logic [LINE_W-1:0]   append_line;
  logic [HASH_W-1:0]   append_hash;

  // stream table, whose entry leaves the top 25 bits unused
  logic                table_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]        table_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                table_write;
  logic [6:0]          table_write_address;
  logic [127:0]        table_write_data;

  // search
  logic [ENTRIES-1:0] hit;
  logic               hit_any;
  logic               hit_active;
  logic               hit_quiet;
  logic               writeback_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = entry_valid[e] & (entry_stream[e] == search_stream[e / SLOTS]);
    end
  end

  assign writeback_hit = writeback_valid & (writeback_stream == search_stream[1]);
  assign hit_any = |hit;
  assign hit_active = |(hit & entry_active);
  assign hit_quiet = |(hit & ~entry_active);

  // age order, in which every quiet entry is older than every active one
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] least_recent_slot;
  logic [ENTRIES-1:0] use_entry;

  tpf_stream_order #(
    .ENTRIES (ENTRIES)
  ) u_order (
    .clk           (clk),
    .rst           (rst),
    .use_valid     (record_valid),
    .use_entry     (use_entry),
    .mask_all      (entry_valid),
    .mask_active   (entry_valid & entry_active),
    .oldest_all    (oldest),
    .oldest_active (least_recent_slot)
  );

  // leaving entry, allocation and eviction
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] free_lowest;
  logic [ENTRIES-1:0] free_entry;
  logic               oldest_expired;
  logic               oldest_active;
  logic               oldest_hit;
  logic               quiet_full;
  logic               slot_free;
  logic               new_entry;
  logic               table_claim;
  logic               quiet_return;
  logic               to_active;
  logic               evict;
  logic               make_room;
  logic               leave;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      expired[e] = entry_idle[e] >= quiet_limit;
    end
  end

  always_comb begin
    free_lowest = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_lowest = '0;
        free_lowest[e] = 1'b1;
      end
    end
  end

  assign oldest_expired = |(oldest & expired);
  assign oldest_active = |(oldest & entry_active);
  assign oldest_hit = record_valid & |(oldest & hit);
  assign quiet_full = quiet_count == COUNT_W'(QUIET_LIST);

  // a slot whose stream is flushed in this cycle counts as free
  assign slot_free = (active_count < COUNT_W'(SLOTS)) | (oldest_expired & oldest_active);

  assign new_entry = record_valid & ~hit_any;
  assign table_claim = new_entry & ~writeback_hit;
  assign quiet_return = record_valid & hit_quiet;
  assign to_active = new_entry | quiet_return;
  assign evict = to_active & ~slot_free;
  assign make_room = evict & quiet_full & ~quiet_return;
  assign leave = (oldest_expired | make_room) & ~oldest_hit;

  // with every entry taken the quiet list is full, so the oldest entry is leaving
  assign free_entry = (&entry_valid) ? oldest : free_lowest;
  assign use_entry = hit_any ? hit : free_entry;

  // stream state before the appended line
  stream_state_t entry_base;
  stream_state_t table_state;
  stream_state_t base;
  logic          base_valid;
  logic          fresh;
  logic          duplicate;
  logic          appended;
  logic          word_done;
  logic [WORD_W-1:0] tail_word;
  logic [1:0]    tail_slot;
  logic          tail_lap;
  stream_state_t append_state;
  logic          note_event;
  logic [POS_W-1:0] note_start;

  always_comb begin
    entry_base = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (append_entry[e]) begin
        entry_base = entry_base | entry_state[e];
      end
    end
  end

  assign table_state = stream_state_t'(table_data[102:1]);
  assign base = append_from_table ? table_state : entry_base;
  assign base_valid = ~append_from_table | table_data[0];
  assign fresh = ~base_valid | (base.tag != append_hash[HASH_W-1:STREAM_W]);
  assign tail_word = fresh ? '0 : base.word;
  assign tail_slot = fresh ? '0 : base.slot;
  assign tail_lap = fresh ? 1'b0 : base.lap;
  assign duplicate = ~fresh & (append_line == base.last);
  assign appended = append_valid & ~duplicate;
  assign word_done = appended & (tail_slot == 2'd2);

  always_comb begin
    append_state = base;
    append_state.tag = append_hash[HASH_W-1:STREAM_W];
    if (appended) begin
      append_state.word = tail_word;
      append_state.slot = tail_slot + 2'd1;
      append_state.lap = tail_lap;
      append_state.last = append_line;
      append_state.pending = tail_slot != 2'd2;
      if (tail_slot == 2'd0) begin
        append_state.first = append_line;
      end
      if (tail_slot == 2'd2) begin
        append_state.slot = 2'd0;
        append_state.word = tail_word + 3'd1;
        append_state.lap = tail_lap ^ (&tail_word);
      end
    end
  end

  // successor noting, in which every other entry without a successor takes the stream
  // allocated a cycle ago
  assign note_event = append_valid & (append_allocated | fresh);
  assign note_start = {tail_word, tail_slot};

  logic [IDLE_W-1:0] idle_kept [ENTRIES];
  successor_t        successor_kept [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      idle_kept[e] = (&entry_idle[e]) ? entry_idle[e] : entry_idle[e] + 1'b1;
      successor_kept[e] = entry_successor[e];
      if (note_event && !entry_successor[e].valid && !append_entry[e]) begin
        successor_kept[e].valid = 1'b1;
        successor_kept[e].learn = entry_idle[e] <= cfg_learn_window;
        successor_kept[e].owner = append_hash;
        successor_kept[e].start = note_start;
      end
    end
  end

  // entry update
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] entry_active_next;
  logic [COUNT_W-1:0] active_count_next;
  logic [COUNT_W-1:0] quiet_count_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_valid_next[e] = entry_valid[e];
      entry_active_next[e] = entry_active[e];
      if (new_entry && free_entry[e]) begin
        entry_valid_next[e] = 1'b1;
        entry_active_next[e] = 1'b1;
      end else begin
        if (leave && oldest[e]) begin
          entry_valid_next[e] = 1'b0;
        end
        if (record_valid && hit[e]) begin
          entry_active_next[e] = 1'b1;
        end
        if (evict && least_recent_slot[e]) begin
          entry_active_next[e] = 1'b0;
        end
      end
    end
  end

  logic leave_active;
  logic leave_quiet;

  assign leave_active = leave & oldest_active;
  assign leave_quiet = leave & ~oldest_active;
  assign active_count_next = active_count
                           + COUNT_W'(to_active)
                           - COUNT_W'(evict)
                           - COUNT_W'(leave_active);
  assign quiet_count_next = quiet_count
                          + COUNT_W'(evict)
                          - COUNT_W'(quiet_return)
                          - COUNT_W'(leave_quiet);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_active <= '0;
      active_count <= '0;
      quiet_count <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_active <= entry_active_next;
      active_count <= active_count_next;
      quiet_count <= quiet_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (new_entry && free_entry[e]) begin
        entry_stream[e] <= record_stream;
        entry_state[e] <= writeback_state;
        entry_idle[e] <= '0;
        entry_successor[e] <= '0;
      end else begin
        if (record_valid && hit[e]) begin
          entry_idle[e] <= '0;
          entry_successor[e] <= '0;
        end else begin
          entry_idle[e] <= idle_kept[e];
          entry_successor[e] <= successor_kept[e];
        end
        if (append_valid && append_entry[e]) begin
          entry_state[e] <= append_state;
        end
      end
    end
  end

  // append stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    append_from_table <= table_claim;
    append_allocated <= ~hit_active;
    append_entry <= use_entry;
    append_line <= record_line;
    append_hash <= record_hash;
  end

  // write-back register
  logic [IDLE_W-1:0] oldest_idle;
  stream_state_t     oldest_state;
  stream_state_t     leave_state;
  stream_state_t     writeback_next;
  logic              writeback_pad;
  successor_t        oldest_successor;
  logic [STREAM_W-1:0] oldest_stream;

  always_comb begin
    oldest_idle = '0;
    oldest_state = '0;
    oldest_successor = '0;
    oldest_stream = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        oldest_idle = oldest_idle | idle_kept[e];
        oldest_state = oldest_state | entry_state[e];
        oldest_successor = oldest_successor | successor_kept[e];
        oldest_stream = oldest_stream | entry_stream[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= leave;
    end
  end

  // with QUIET 1 the only entry can leave in its append cycle, so it leaves with the append
  assign leave_state = (append_valid && |(append_entry & oldest)) ? append_state : oldest_state;

  always_comb begin
    writeback_next = leave_state;
    writeback_next.pending = leave_state.pending & ~oldest_expired;
  end

  always_ff @(posedge clk) begin
    writeback_flush <= oldest_expired;
    writeback_pad <= oldest_expired & leave_state.pending;
    writeback_stream <= oldest_stream;
    writeback_state <= writeback_next;
    writeback_successor <= oldest_successor;
    writeback_in_window <= (oldest_idle <= cfg_learn_window);
  end

  // stream table, zeroed by the sweep
  assign table_read = table_claim;
  assign table_write = sweep_active | writeback_valid;
  assign table_write_address = sweep_active ? sweep_row[6:0] : writeback_stream;
  assign table_write_data = sweep_active ? '0 : {25'd0, writeback_state, 1'b1};

  tpf_regfile_128x64 u_table_low (
    .clk   (clk),
    .ren   (table_read),
    .raddr (record_stream),
    .rdata (table_data[63:0]),
    .wen   (table_write),
    .waddr (table_write_address),
    .wdata (table_write_data[63:0])
  );

  tpf_regfile_128x64 u_table_high (
    .clk   (clk),
    .ren   (table_read),
    .raddr (record_stream),
    .rdata (table_data[127:64]),
    .wen   (table_write),
    .waddr (table_write_address),
    .wdata (table_write_data[127:64])
  );

  // chain transition and padded partial word of a flush
  successor_t        flush_successor;
  logic [POS_W-1:0]  flush_end;
  logic              pad_valid;
  logic [HASH_W-1:0] pad_owner;
  logic [127:0]      pad_data;

  always_comb begin
    flush_successor = writeback_successor;
    if (note_event && !writeback_successor.valid) begin
      flush_successor.valid = 1'b1;
      flush_successor.learn = writeback_in_window;
      flush_successor.owner = append_hash;
      flush_successor.start = note_start;
    end
  end

  always_comb begin
    if (writeback_state.slot == 2'd0) begin
      flush_end = {writeback_state.word - 3'd1, 2'd2};
    end else begin
      flush_end = {writeback_state.word, writeback_state.slot - 2'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      learn_valid <= 1'b0;
    end else begin
      learn_valid <= writeback_valid & writeback_flush & flush_successor.valid & flush_successor.learn;
    end
  end

  always_ff @(posedge clk) begin
    learn_pred <= {writeback_state.tag, writeback_stream};
    learn_end <= flush_end;
    learn_succ <= flush_successor.owner;
    learn_start <= flush_successor.start;
  end

  // a slot 1 word has its last line equal to its first, so both pads repeat the last line
  assign pad_valid = writeback_valid & writeback_pad;
  assign pad_owner = {writeback_state.tag, writeback_stream};
  assign pad_data = {writeback_state.lap,
                     writeback_state.tag[STREAM_W-1:0],
                     writeback_state.last,
                     writeback_state.last,
                     writeback_state.first};

  // history and index
  tpf_history_writer u_writer (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_done),
    .word_owner      (append_hash),
    .word_index      (tail_word),
    .word_data       ({tail_lap, append_hash[2*STREAM_W-1:STREAM_W], append_line, base.last, base.first}),
    .pad_valid       (pad_valid),
    .pad_owner       (pad_owner),
    .pad_index       (writeback_state.word),
    .pad_data        (pad_data),
    .hist_wr_valid   (hist_wr_valid),
    .hist_wr_stream  (hist_wr_stream),
    .hist_wr_word    (hist_wr_word),
    .hist_wr_data    (hist_wr_data),
    .ins_valid       (ins_valid),
    .ins_urgent      (ins_urgent),
    .ins_ready       (ins_ready),
    .ins_line        (ins_line),
    .ins_owner       (ins_owner),
    .ins_word        (ins_word),
    .ev_hist_writes  (ev_hist_writes),
    .ev_hist_drops   (ev_hist_drops),
    .ev_insert_drops (ev_insert_drops)
  );

endmodule
