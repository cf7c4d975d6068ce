// Walks every SRAM row once after a core reset, so that stale entries read as invalid
module tpf_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       active,
  output logic [7:0] row
);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      row <= 8'd0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

endmodule
