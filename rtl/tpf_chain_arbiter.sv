// Round-robin grant of one chain read a cycle, starting after the last context granted
module tpf_chain_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [N-1:0] req,
  output logic [N-1:0] gnt
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = req & after_last;
  assign pick = (masked != '0) ? masked : req;
  assign gnt = enable ? (pick & (~pick + N'(1))) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (gnt != '0) begin
      after_last <= ~(gnt | (gnt - N'(1)));
    end
  end

endmodule
