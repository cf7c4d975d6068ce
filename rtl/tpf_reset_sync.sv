// Reset pin synchronizer; the output is an active-high synchronous reset
module tpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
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

endmodule
