// Four-state run: no control output unknown once reset has acted, no data unknown with its valid
`timescale 1ns/1ps
module tpf_xcheck_tb;

  localparam logic [11:0] REG_DEGREE = 12'h004;
  localparam logic [11:0] REG_ID     = 12'h018;
  localparam logic [11:0] REG_COUNT  = 12'h040;

  real core_period   = 1.176;
  real fabric_period = 2.5;
  real drive_skew    = 0.1;
  real sample_skew   = 0.05;

  logic   core_clk   = 1'b0;
  logic   fabric_clk = 1'b0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;

  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic        train_valid  = 1'b0;
  logic        train_ready;
  logic [63:0] train_data   = '0;
  logic        fb_valid     = 1'b0;
  logic [47:0] fb_data      = '0;
  logic        pf_valid;
  logic [49:0] pf_data;
  logic        pf_credit;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  int    errors = 0;
  string first_error = "";

  quartzsite_tpf dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .train_valid   (train_valid),
    .train_ready   (train_ready),
    .train_data    (train_data),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_credit     (pf_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  tpf_l2_model u_l2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cycle     (core_cycle),
    .pf_valid  (pf_valid),
    .pf_data   (pf_data),
    .pf_credit (pf_credit)
  );

  tpf_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .cycle     (fabric_cycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tpf_port_checker u_check (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .core_cycle    (core_cycle),
    .fabric_cycle  (fabric_cycle),
    .train_ready   (train_ready),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  function automatic void fail(input string message);
    $display("FAIL: core cycle %0d: %s", core_cycle, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  task automatic core_drive_point();
    @(posedge core_clk);
    #(drive_skew);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(drive_skew);
  endtask

  // One record a cycle, held until accepted.
  task automatic send_record(input logic [39:0] line, input logic [21:0] pc, input logic hit, input logic pf_hit);
    int waited;
    core_drive_point();
    train_valid = 1'b1;
    train_data = {line, pc, hit, pf_hit};
    waited = 0;
    #(core_period - drive_skew - sample_skew);
    while (train_ready !== 1'b1 && waited < 1000) begin
      core_drive_point();
      #(core_period - drive_skew - sample_skew);
      waited++;
    end
    if (train_ready !== 1'b1) begin
      fail("training record never accepted");
    end
    core_drive_point();
    train_valid = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (train_ready !== 1'b1 && waited < 600) begin
      core_wait(1);
      waited++;
    end
    if (train_ready !== 1'b1) begin
      fail("train_ready did not rise after the sweep");
    end
  endtask

  task automatic read_expect_okay(input logic [11:0] addr);
    logic [31:0] data;
    int          resp;
    u_ahb.read(addr, data, resp);
    if (resp != 0 || $isunknown(data)) begin
      fail($sformatf("read of %h: response %0d, data %h", addr, resp, data));
    end
  endtask

  function automatic logic [39:0] line_of(input int index);
    return {8'h5c, 8'(index * 37), 8'(index), 8'(index * 11 + 3), 8'(index * 73)};
  endfunction

  initial begin
    int          sent;
    logic [21:0] pc;

    void'($value$plusargs("period_ns=%f", core_period));
    u_l2.drive_delay = drive_skew;
    u_l2.sample_delay = core_period - drive_skew - sample_skew;
    u_ahb.drive_delay = drive_skew;
    u_ahb.sample_delay = fabric_period - drive_skew - sample_skew;
    u_check.core_sample_delay = core_period - sample_skew;
    u_check.fabric_sample_delay = fabric_period - sample_skew;

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk) begin
          core_cycle++;
        end
      end
      begin
        #(0.7);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
          if (fabric_clk) begin
            fabric_cycle++;
          end
        end
      end
      begin
        #(200000.0);
        fail("watchdog");
        $error("BENCH FAIL watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Both resets at their minimum length from time 0. The port registers reset at the third
    // edge of each clock, so the outputs are judged from there on.
    fork
      begin
        core_wait(3);
        u_check.core_judge_from = core_cycle;
        u_l2.judge_from = core_cycle;
        core_wait(1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) begin
          @(posedge fabric_clk);
        end
        #(drive_skew);
        u_check.fabric_armed = 1'b1;
        @(posedge fabric_clk);
        #(drive_skew);
        fabric_rst_n = 1'b1;
      end
    join
    wait_ready();

    // registers, then a stream, its trigger, confirmations and feedback
    read_expect_okay(REG_ID);
    read_expect_okay(REG_DEGREE);
    for (int i = 0; i < 16; i++) begin
      read_expect_okay(REG_COUNT + 12'(4 * i));
    end
    pc = 22'h15a5a;
    for (int i = 0; i < 12; i++) begin
      send_record(line_of(i), pc, 1'b0, 1'b0);
    end
    core_wait(200);
    sent = u_l2.req_data.size();
    send_record(line_of(0), pc, 1'b0, 1'b0);
    core_wait(40);
    for (int i = 1; i < 8; i++) begin
      send_record(line_of(i), pc, 1'b1, 1'b1);
      core_drive_point();
      fb_valid = 1'b1;
      fb_data = {line_of(i), pc[6:0], 1'b1};
      core_drive_point();
      fb_valid = 1'b0;
      core_wait(20);
    end
    core_wait(100);
    if (u_l2.req_data.size() - sent < 4) begin
      fail($sformatf("only %0d requests after the trigger", u_l2.req_data.size() - sent));
    end
    for (int i = 0; i < 16; i++) begin
      read_expect_okay(REG_COUNT + 12'(4 * i));
    end

    // each reset again on its own, outputs known throughout
    core_drive_point();
    core_rst_n = 1'b0;
    core_wait(4);
    core_rst_n = 1'b1;
    wait_ready();
    @(posedge fabric_clk);
    #(drive_skew);
    fabric_rst_n = 1'b0;
    repeat (4) begin
      @(posedge fabric_clk);
    end
    #(drive_skew);
    fabric_rst_n = 1'b1;
    u_ahb.idle_cycles(2);
    read_expect_okay(REG_ID);
    core_wait(50);

    errors += u_l2.errors + u_ahb.errors + u_check.errors;
    if (first_error == "") begin
      first_error = u_check.first_error != "" ? u_check.first_error :
                    u_l2.first_error != "" ? u_l2.first_error : u_ahb.first_error;
    end
    if (errors != 0) begin
      $error("four-state check failed: %s", first_error);
      $display("BENCH FAIL %0d failed checks, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
