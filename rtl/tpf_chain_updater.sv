// Read-modify-write of chain entries for learning and for confidence feedback. One update
// is in flight at a time: it reads its set in a cycle without a context read, decides the
// new entry in the next cycle and holds it in a register until a cycle without a context
// read lets it write. Holding the write keeps it correct when context reads come between,
// and serializing the updates keeps two updates of one set from losing each other.
module tpf_chain_updater
  import tpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         grant,

  // learn queue head
  input  logic                         learn_ready,
  input  logic [HASH_W-1:0]            learn_pred,
  input  logic [POS_W-1:0]             learn_end,
  input  logic [HASH_W-1:0]            learn_succ,
  input  logic [POS_W-1:0]             learn_start,
  output logic                         learn_pop,

  // confidence queue head
  input  logic                         conf_ready,
  input  logic [STREAM_W-1:0]          conf_stream,
  input  logic [7:0]                   conf_set,
  input  logic                         conf_way,
  input  logic                         conf_up,
  output logic                         conf_pop,

  // both ways of the set read in the previous cycle
  input  logic [1:0]                   entry_valid,
  input  logic [1:0][13:0]             entry_pred,
  input  logic [1:0][POS_W-1:0]        entry_end,
  input  logic [1:0][HASH_W-1:0]       entry_succ,
  input  logic [1:0][POS_W-1:0]        entry_start,
  input  logic [1:0][CONF_W-1:0]       entry_conf,

  // macro access
  output logic                         ram_read,
  output logic                         ram_write,
  output logic                         ram_way,
  output logic [7:0]                   ram_set,
  output logic [13:0]                  ram_pred,
  output logic [POS_W-1:0]             ram_end,
  output logic [HASH_W-1:0]            ram_succ,
  output logic [POS_W-1:0]             ram_start,
  output logic [CONF_W-1:0]            ram_conf,

  output logic                         ev_chain_learns
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WRITE
  } state_t;

  state_t state;
  logic   serve_conf;
  logic   prefer_conf;
  logic   pick_conf;
  logic   start;
  logic   write_done;

  // the two queues take turns when both hold work
  assign pick_conf = conf_ready && (!learn_ready || prefer_conf);
  assign start = (state == IDLE) && (learn_ready || conf_ready) && !grant;
  assign write_done = (state == WRITE) && !grant;

  // learning decision
  logic [1:0]        same_pair;
  logic              learn_way;
  logic              learn_lowers;
  logic [CONF_W-1:0] learn_conf;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      same_pair[w] = entry_valid[w] && (entry_pred[w] == learn_pred[21:8]) && (entry_succ[w] == learn_succ);
    end
  end

  always_comb begin
    learn_lowers = 1'b0;
    learn_conf = 2'd1;
    if (same_pair != 2'b00) begin
      learn_way = !same_pair[0];
      learn_conf = entry_conf[learn_way];
    end else if (entry_valid != 2'b11) begin
      learn_way = entry_valid[0];
    end else begin
      learn_way = entry_conf[1] < entry_conf[0];
      if (entry_conf[learn_way] > 2'd1) begin
        learn_lowers = 1'b1;
        learn_conf = entry_conf[learn_way] - 2'd1;
      end
    end
  end

  // feedback decision, applied only while the way still holds a successor of that stream
  logic              feedback_applies;
  logic [CONF_W-1:0] feedback_conf;
  logic [CONF_W-1:0] old_conf;

  assign old_conf = entry_conf[conf_way];
  assign feedback_applies = entry_valid[conf_way] && (entry_succ[conf_way][STREAM_W-1:0] == conf_stream);

  always_comb begin
    feedback_conf = old_conf;
    if (conf_up && old_conf != 2'd3) begin
      feedback_conf = old_conf + 2'd1;
    end else if (!conf_up && old_conf != 2'd0) begin
      feedback_conf = old_conf - 2'd1;
    end
  end

  // new entry
  logic              keep_old;
  logic              new_way;
  logic [CONF_W-1:0] new_conf;

  assign keep_old = serve_conf || learn_lowers;
  assign new_way = serve_conf ? conf_way : learn_way;
  assign new_conf = serve_conf ? feedback_conf : learn_conf;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      ram_way <= new_way;
      ram_conf <= new_conf;
      if (keep_old) begin
        ram_pred <= entry_pred[new_way];
        ram_end <= entry_end[new_way];
        ram_succ <= entry_succ[new_way];
        ram_start <= entry_start[new_way];
      end else begin
        ram_pred <= learn_pred[21:8];
        ram_end <= learn_end;
        ram_succ <= learn_succ;
        ram_start <= learn_start;
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      serve_conf <= 1'b0;
      prefer_conf <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECIDE;
            serve_conf <= pick_conf;
            prefer_conf <= !pick_conf;
          end
        end
        DECIDE: begin
          if (serve_conf && !feedback_applies) begin
            state <= IDLE;
          end else begin
            state <= WRITE;
          end
        end
        default: begin
          if (write_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ram_read = start;
  assign ram_write = write_done;
  assign ram_set = (state == IDLE ? pick_conf : serve_conf) ? conf_set : learn_pred[7:0];
  assign learn_pop = write_done && !serve_conf;
  assign conf_pop = serve_conf && (write_done || (state == DECIDE && !feedback_applies));

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_chain_learns <= 1'b0;
    end else begin
      ev_chain_learns <= learn_pop;
    end
  end

endmodule
