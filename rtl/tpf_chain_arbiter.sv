// Round-robin grant of one chain read a cycle, starting after the last context granted
module tpf_chain_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [N-1:0] req,
  output logic [N-1:0] pick,
  output logic [N-1:0] gnt
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  // both lowest-bit searches run side by side
  assign masked = req & after_last;
  assign first_masked = masked & (~masked + N'(1));
  assign first_any = req & (~req + N'(1));
  assign pick = (masked != '0) ? first_masked : first_any;
  assign gnt = enable ? pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (gnt != '0) begin
      after_last <= ~(gnt | (gnt - N'(1)));
    end
  end

endmodule
