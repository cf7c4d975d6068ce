// Port protocol checks that hold in every run: known outputs after reset and the AHB response shape
`timescale 1ns/1ps
module tpf_port_checker (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  longint      core_cycle,
  input  longint      fabric_cycle,

  input  logic        train_ready,
  input  logic        pf_valid,
  input  logic [49:0] pf_data,

  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  real core_sample_delay   = 1.0;
  real fabric_sample_delay = 2.4;

  // Outputs are judged only once the first reset has acted: the core side from the cycle that
  // the bench gives (-1 until its reset pin first falls), the AHB side once armed.
  longint core_judge_from = -1;
  bit     fabric_armed    = 1'b0;

  int    errors;
  string first_error;

  // fabric_clk edges since fabric_rst_n last changed, counting the first edge that samples it
  int fabric_low_edges  = 0;
  int fabric_high_edges = 0;
  int fabric_last_low   = 0;
  bit fabric_reset_seen = 1'b0;

  // AHB bus state
  bit data_phase;
  bit data_phase_write;
  bit error_first;
  int error_responses;
  int wait_states;

  initial begin
    errors = 0;
    first_error = "";
    data_phase = 1'b0;
    data_phase_write = 1'b0;
    error_first = 1'b0;
    error_responses = 0;
    wait_states = 0;
  end

  function automatic void report(input string message);
    if (errors < 10) begin
      $display("FAIL: %0t: check: %s", $realtime, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // core outputs
  always @(posedge core_clk) begin
    #(core_sample_delay);
    if (core_judge_from >= 0 && core_cycle >= core_judge_from) begin
      if ($isunknown(train_ready)) begin
        report($sformatf("core cycle %0d: train_ready unknown", core_cycle));
      end
      if ($isunknown(pf_valid)) begin
        report($sformatf("core cycle %0d: pf_valid unknown", core_cycle));
      end
      if (pf_valid === 1'b1 && $isunknown(pf_data)) begin
        report($sformatf("core cycle %0d: pf_data %h unknown with pf_valid", core_cycle, pf_data));
      end
    end
  end

  // The bridge's internal reset starts at the second edge after the pin falls and ends at the
  // second edge after it rises, and the port acts on it from the next edge. From the third edge
  // after the fall until the first address phase after the reset, the port must read as idle.
  function automatic bit fabric_in_reset();
    if (!fabric_reset_seen) begin
      return 1'b0;
    end
    if (fabric_low_edges > 0) begin
      return fabric_low_edges >= 3;
    end
    return fabric_last_low >= 3 && fabric_high_edges <= 2;
  endfunction

  // AHB outputs and response shape
  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b0) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      fabric_reset_seen = 1'b1;
    end else begin
      if (fabric_low_edges > 0) begin
        fabric_last_low = fabric_low_edges;
      end
      fabric_low_edges = 0;
      fabric_high_edges++;
    end

    #(fabric_sample_delay);
    if (fabric_in_reset()) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        report($sformatf("fabric cycle %0d: bridge in reset (%0d edges after the pin fell, %0d after it rose) but hreadyout %b hresp %b",
                         fabric_cycle, fabric_low_edges, fabric_high_edges, ahb_hreadyout, ahb_hresp));
      end
    end

    // An address phase that ends at the first or second edge after the rise is ignored.
    if (!fabric_rst_n || (fabric_reset_seen && fabric_high_edges <= 1)) begin
      data_phase = 1'b0;
      error_first = 1'b0;
    end else if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        report($sformatf("fabric cycle %0d: hreadyout %b hresp %b unknown", fabric_cycle, ahb_hreadyout, ahb_hresp));
      end

      if (error_first) begin
        if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
          report($sformatf("fabric cycle %0d: second cycle of ERROR has hresp %b hreadyout %b",
                           fabric_cycle, ahb_hresp, ahb_hreadyout));
        end
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        report($sformatf("fabric cycle %0d: ERROR ends without its first cycle", fabric_cycle));
      end

      if (!data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          report($sformatf("fabric cycle %0d: no transfer in its data phase but hreadyout %b hresp %b",
                           fabric_cycle, ahb_hreadyout, ahb_hresp));
        end
      end else begin
        if (ahb_hreadyout === 1'b0) begin
          wait_states++;
        end
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && !data_phase_write && $isunknown(ahb_hrdata)) begin
          report($sformatf("fabric cycle %0d: hrdata %h unknown in an OKAY read", fabric_cycle, ahb_hrdata));
        end
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          error_responses++;
        end
      end

      error_first = (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0);

      if (ahb_hready === 1'b1) begin
        data_phase = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
        data_phase_write = ahb_hwrite;
      end
    end
  end

endmodule
