// Reset pin synchronizer; the output is an active-high synchronous reset
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  logic stage1;
  logic stage2;

  // Both stages start asserted while the pin is low. The second stage keeps the complement
  // of the first, so that the first flip-flop's QN output drives the second's D directly.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= ~stage1;
  end

  assign rst = ~stage2;

  // first stage, a cycle ahead of rst, for a ready flag that must be low in the first reset cycle
  assign rst_early = stage1;

endmodule
