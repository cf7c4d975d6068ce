// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORTED = 4;

  // shift clock, 100 MHz on both domains
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  // Both resets stay asserted. They are synchronous, so in shift they only reach the D inputs,
  // which scan_en deselects, and the reset synchronizers shift like any other flop.
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  quartzsite_tpf dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .train_valid   (1'b0),
    .train_data    (64'd0),
    .train_ready   (),
    .fb_valid      (1'b0),
    .fb_data       (48'd0),
    .pf_valid      (),
    .pf_data       (),
    .pf_credit     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_haddr     (12'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  // chain lengths and inversion from the chain list
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  // pattern sent and values seen, indexed by shift edge
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];
  int errors [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // After edge k the output of a chain of n flops holds the bit that went in at edge k - n + 1.
  function automatic logic expected(int source, int edge_index, int lag, bit inverted);
    int first = edge_index - lag + 1;
    if (first < 1) return 1'bx;
    return sent[source][first] ^ inverted;
  endfunction

  // Flop n of a chain shows at QN the bit that went in n - 1 edges before, inverted n times.
  int misplaced [CHAINS];

  task automatic check_flop(int chain, int position, logic value, int edge_index, string name);
    logic want = expected(chain, edge_index, position, position[0]);

    if (value !== want) begin
      if (misplaced[chain] < REPORTED) begin
        $display("ORDER chain %0d flop %0d (%s): QN %b, expected %b", chain, position, name, value, want);
      end
      misplaced[chain]++;
    end
  endtask

  `include "scan_order.svh"

  // Which input, lag and polarity a failed output carries, among the listed lengths
  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int candidate = 0; candidate < CHAINS; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          int lag = length[candidate];
          bit match = 1'b1;
          int compared = 0;
          for (int k = lag; k <= cycles; k++) begin
            compared++;
            if (seen[chain][k] !== expected(source, k, lag, polarity[0])) begin
              match = 1'b0;
              break;
            end
          end
          if (match && compared > 0) begin
            return $sformatf("carries scan_in[%0d] after %0d flops%s", source, lag,
                             polarity == int'(invert[candidate]) ? "" : ", inverted once more");
          end
        end
      end
    end
    return "matches no scan input at any listed length";
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;

      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL no +invert%0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5a5a_0f0f;
      errors[chain] = 0;
      misplaced[chain] = 0;
    end

    // Load every chain and unload it again, so each flop carries a known bit to scan_out.
    cycles = 2 * longest + MARGIN;
    if (cycles >= MAX_CYCLES) $fatal(1, "SCAN FAIL chains of %0d flops exceed the bench", longest);

    // Inputs change and outputs are read on the falling edge, half a cycle from the shift edge.
    for (int edge_index = 1; edge_index <= cycles + 1; edge_index++) begin
      @(negedge core_clk);
      if (edge_index > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int done = edge_index - 1;
          automatic logic want = expected(chain, done, length[chain], invert[chain]);
          seen[chain][done] = scan_out[chain];
          if (done >= length[chain] && scan_out[chain] !== want) begin
            if (errors[chain] < REPORTED) begin
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, done, scan_out[chain], want);
            end
            errors[chain]++;
          end
        end
        if (edge_index - 1 == longest) check_order(longest);
      end
      if (edge_index <= cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain][edge_index] = next_bit(chain);
          scan_in[chain] = sent[chain][edge_index];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int checked = cycles - length[chain] + 1;

      if (errors[chain] == 0 && misplaced[chain] == 0) begin
        $display("chain %2d: %0d flops, %0s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", checked);
        continue;
      end
      if (errors[chain] > 0) begin
        $display("chain %2d: %0d flops, %0d of %0d bits wrong, %s", chain, length[chain], errors[chain], checked,
                 diagnose(chain));
      end
      if (misplaced[chain] > 0) begin
        $display("chain %2d: %0d of %0d flops hold another bit than their place in the chain list gives", chain,
                 misplaced[chain], length[chain]);
      end
      failed++;
    end

    $display("chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
