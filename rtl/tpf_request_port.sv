// Prefetch request port: output register and the credit counter
module tpf_request_port
  import tpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // candidate that passed the filter
  input  logic        offer,
  input  logic [49:0] offer_data,
  output logic        avail,
  output logic        load,

  // port
  output logic        pf_valid,
  output logic [49:0] pf_data,
  input  logic        pf_credit
);

  logic       credit_q;
  logic [3:0] credits;

  // a credit returned in this cycle can be spent in this cycle
  assign avail = credits != 4'd0 || credit_q;
  assign load = offer && avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits <= 4'(CREDITS);
      pf_valid <= 1'b0;
    end else begin
      credit_q <= pf_credit;
      credits <= credits + {3'd0, credit_q} - {3'd0, load};
      pf_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pf_data <= offer_data;
    end
  end

endmodule
