// Round-robin selection of one replay candidate a cycle into the issue register
module tpf_issue_arbiter
  import tpf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // candidates
  input  logic [CONTEXTS-1:0]                cand_valid,
  input  logic [CONTEXTS-1:0][LINE_W-1:0]    cand_line,
  input  logic [CONTEXTS-1:0][STREAM_W-1:0]  cand_stream,
  input  logic [CONTEXTS-1:0]                cand_chained,
  input  logic [CONTEXTS-1:0][CONF_W-1:0]    cand_conf,
  input  logic [CONTEXTS-1:0]                cand_gen,
  input  logic [CONTEXTS-1:0]                cand_first,
  output logic [CONTEXTS-1:0]                sel,

  // issue register
  input  logic                               take,
  input  logic                               clear,
  output logic                               issue_valid,
  output logic [CTX_W-1:0]                   issue_ctx,
  output logic                               issue_gen,
  output logic                               issue_first,
  output logic [LINE_W-1:0]                  issue_line,
  output logic [STREAM_W-1:0]                issue_stream,
  output logic                               issue_chained,
  output logic [CONF_W-1:0]                  issue_conf
);

  // round robin after the latest grant
  logic [CONTEXTS-1:0] after_last;
  logic [CONTEXTS-1:0] masked;
  logic [CONTEXTS-1:0] grant;

  assign masked = cand_valid & after_last;

  always_comb begin
    if (masked != '0) begin
      grant = masked & ~(masked - CONTEXTS'(1));
    end else begin
      grant = cand_valid & ~(cand_valid - CONTEXTS'(1));
    end
  end

  assign sel = take ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (take && grant != '0) begin
      after_last <= ~((grant << 1) - CONTEXTS'(1));
    end
  end

  // selected candidate
  logic [CTX_W-1:0]    grant_ctx;
  logic                grant_gen;
  logic                grant_first;
  logic [LINE_W-1:0]   grant_line;
  logic [STREAM_W-1:0] grant_stream;
  logic                grant_chained;
  logic [CONF_W-1:0]   grant_conf;

  always_comb begin
    grant_ctx = '0;
    grant_gen = 1'b0;
    grant_first = 1'b0;
    grant_line = '0;
    grant_stream = '0;
    grant_chained = 1'b0;
    grant_conf = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_ctx = grant_ctx | ({CTX_W{grant[c]}} & CTX_W'(c));
      grant_gen = grant_gen | (grant[c] & cand_gen[c]);
      grant_first = grant_first | (grant[c] & cand_first[c]);
      grant_line = grant_line | ({LINE_W{grant[c]}} & cand_line[c]);
      grant_stream = grant_stream | ({STREAM_W{grant[c]}} & cand_stream[c]);
      grant_chained = grant_chained | (grant[c] & cand_chained[c]);
      grant_conf = grant_conf | ({CONF_W{grant[c]}} & cand_conf[c]);
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (take) begin
      issue_valid <= grant != '0;
    end else if (clear) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_ctx <= grant_ctx;
      issue_gen <= grant_gen;
      issue_first <= grant_first;
      issue_line <= grant_line;
      issue_stream <= grant_stream;
      issue_chained <= grant_chained;
      issue_conf <= grant_conf;
    end
  end

endmodule
