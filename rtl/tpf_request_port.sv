// Prefetch request port: output register and the credit counter
module tpf_request_port
  import tpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep_active,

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
  logic       ignore_credit;
  logic       credit_back;
  logic [3:0] credits;
  logic [3:0] credits_kept;
  logic [3:0] credits_spent;

  // port register without logic in front; credits seen during reset or the sweep are dropped
  always_ff @(posedge clk) begin
    credit_q <= pf_credit;
    ignore_credit <= rst || sweep_active;
  end

  // a credit returned in this cycle can be spent in this cycle
  assign credit_back = credit_q && !ignore_credit;
  assign avail = credits != 4'd0 || credit_back;
  assign load = offer && avail;

  // the late load only picks between two counts prepared from registers
  assign credits_kept = credits + {3'd0, credit_back};
  assign credits_spent = credits_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (rst || ignore_credit) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= load ? credits_spent : credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pf_data <= offer_data;
    end
  end

endmodule
