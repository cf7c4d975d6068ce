// History write queue and index insert queue of the front end. Both are shift queues of
// 4 whose head sits in flip-flops at the outputs. Each takes up to two words a cycle (a
// completed word, then a flushed partial word), and every word queued for history also
// queues the insert of its first line. The history queue writes one word a cycle, so only
// the second word of a cycle can be dropped there.
module tpf_history_writer
  import tpf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // completed word
  input  logic                word_valid,
  input  logic [HASH_W-1:0]   word_owner,
  input  logic [WORD_W-1:0]   word_index,
  input  logic [127:0]        word_data,

  // padded partial word of a flushed stream
  input  logic                pad_valid,
  input  logic [HASH_W-1:0]   pad_owner,
  input  logic [WORD_W-1:0]   pad_index,
  input  logic [127:0]        pad_data,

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

  output logic                ev_hist_writes,
  output logic                ev_hist_drops,
  output logic                ev_insert_drops
);

  localparam int DEPTH = 4;
  localparam int HIST_W = STREAM_W + WORD_W + 128;
  localparam int INSERT_W = LINE_W + HASH_W + WORD_W;

  // history queue
  logic [DEPTH-1:0]             hist_full;
  logic [DEPTH-1:0][HIST_W-1:0] hist_entry;
  logic [DEPTH-1:0]             hist_full_next;
  logic [DEPTH-1:0][HIST_W-1:0] hist_entry_next;
  logic [DEPTH-1:0]             hist_load;
  logic [HIST_W-1:0]            hist_first;
  logic [HIST_W-1:0]            hist_second;
  logic                         hist_first_valid;
  logic                         hist_second_valid;
  logic                         hist_drop;
  int                           hist_count;

  logic [HIST_W-1:0]            hist_word;
  logic [HIST_W-1:0]            hist_pad;

  assign hist_word = {word_owner[STREAM_W-1:0], word_index, word_data};
  assign hist_pad = {pad_owner[STREAM_W-1:0], pad_index, pad_data};
  assign hist_first_valid = word_valid | pad_valid;
  assign hist_second_valid = word_valid & pad_valid;
  assign hist_first = word_valid ? hist_word : hist_pad;
  assign hist_second = hist_pad;

  // the head leaves every cycle, then new words fill in behind the rest
  always_comb begin
    hist_count = 0;
    hist_drop = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (i < DEPTH - 1) begin
        hist_full_next[i] = hist_full[i + 1];
        hist_entry_next[i] = hist_entry[i + 1];
        hist_load[i] = hist_full[i + 1];
      end else begin
        hist_full_next[i] = 1'b0;
        hist_entry_next[i] = hist_entry[i];
        hist_load[i] = 1'b0;
      end
      if (hist_full_next[i]) begin
        hist_count = i + 1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (hist_first_valid && i == hist_count) begin
        hist_full_next[i] = 1'b1;
        hist_entry_next[i] = hist_first;
        hist_load[i] = 1'b1;
      end
      if (hist_second_valid && i == hist_count + 1) begin
        hist_full_next[i] = 1'b1;
        hist_entry_next[i] = hist_second;
        hist_load[i] = 1'b1;
      end
    end
    if (hist_second_valid && hist_count + 1 >= DEPTH) begin
      hist_drop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_full <= '0;
    end else begin
      hist_full <= hist_full_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (hist_load[i]) begin
        hist_entry[i] <= hist_entry_next[i];
      end
    end
  end

  assign hist_wr_valid = hist_full[0];
  assign {hist_wr_stream, hist_wr_word, hist_wr_data} = hist_entry[0];

  // insert queue, in the order of the history queue
  logic [DEPTH-1:0]               insert_full;
  logic [DEPTH-1:0][INSERT_W-1:0] insert_entry;
  logic [DEPTH-1:0]               insert_full_next;
  logic [DEPTH-1:0][INSERT_W-1:0] insert_entry_next;
  logic [DEPTH-1:0]               insert_load;
  logic [INSERT_W-1:0]            insert_first;
  logic [INSERT_W-1:0]            insert_second;
  logic                           insert_pop;
  logic                           insert_drop;
  int                             insert_count;

  assign insert_first = word_valid ? {word_data[LINE_W-1:0], word_owner, word_index}
                                   : {pad_data[LINE_W-1:0], pad_owner, pad_index};
  assign insert_second = {pad_data[LINE_W-1:0], pad_owner, pad_index};
  assign insert_pop = insert_full[0] & ins_ready;

  // Outside the sweep the index takes an insert in every cycle in which the queue is full
  // (ins_urgent), so at most one insert is dropped a cycle and one event bit counts it.
  always_comb begin
    insert_count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_pop && i < DEPTH - 1) begin
        insert_full_next[i] = insert_full[i + 1];
        insert_entry_next[i] = insert_entry[i + 1];
        insert_load[i] = insert_full[i + 1];
      end else if (insert_pop) begin
        insert_full_next[i] = 1'b0;
        insert_entry_next[i] = insert_entry[i];
        insert_load[i] = 1'b0;
      end else begin
        insert_full_next[i] = insert_full[i];
        insert_entry_next[i] = insert_entry[i];
        insert_load[i] = 1'b0;
      end
      if (insert_full_next[i]) begin
        insert_count = i + 1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (hist_first_valid && i == insert_count) begin
        insert_full_next[i] = 1'b1;
        insert_entry_next[i] = insert_first;
        insert_load[i] = 1'b1;
      end
      if (hist_second_valid && i == insert_count + 1) begin
        insert_full_next[i] = 1'b1;
        insert_entry_next[i] = insert_second;
        insert_load[i] = 1'b1;
      end
    end
    insert_drop = (hist_first_valid && insert_count == DEPTH) || (hist_second_valid && insert_count + 1 >= DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_full <= '0;
    end else begin
      insert_full <= insert_full_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_load[i]) begin
        insert_entry[i] <= insert_entry_next[i];
      end
    end
  end

  assign ins_valid = insert_full[0];
  assign ins_urgent = insert_full[DEPTH-1];
  assign {ins_line, ins_owner, ins_word} = insert_entry[0];

  // events
  assign ev_hist_writes = hist_full[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hist_drops <= 1'b0;
      ev_insert_drops <= 1'b0;
    end else begin
      ev_hist_drops <= hist_drop;
      ev_insert_drops <= insert_drop;
    end
  end

endmodule
