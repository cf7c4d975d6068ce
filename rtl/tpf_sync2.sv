// Two-flop synchronizer for one level signal
module tpf_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The second stage keeps the complement of the first, so that the first flip-flop's QN
  // output (the only one the library has) drives the second's D with no inverter between.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= ~stage1;
  end

  assign q = ~stage2;

endmodule
