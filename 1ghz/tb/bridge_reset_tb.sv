// Core reset against a register read that the register block has just acknowledged
`timescale 1ns/1ps
module bridge_reset_tb;

  localparam logic [11:0] QUIET_OFFSET = 12'h008;
  localparam logic [31:0] QUIET_RESET = 32'd64;
  localparam logic [31:0] QUIET_WRITTEN = 32'h0000_1a2b;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 20;
  localparam int READ_CYCLE = 160;

  real core_period = 1.000;
  real fabric_period = 2.5;
  real fabric_phase = 0.05;
  real drive_skew = 0.1;
  int lead = 1;
  bit expect_okay = 1'b0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [15:0] scan_out;
  logic        train_ready;
  logic        pf_valid;
  logic [49:0] pf_data;

  quartzsite_tpf dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .train_valid   (1'b0),
    .train_ready   (train_ready),
    .train_data    (64'h0),
    .fb_valid      (1'b0),
    .fb_data       (48'h0),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_credit     (1'b0),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata)
  );

  // fabric edges, handshake and internal reset times
  int fabric_cycle = 0;
  realtime ack_time = 0;
  realtime reset_time = 0;

  always @(posedge fabric_clk) fabric_cycle++;
  always @(posedge dut.reg_ack) ack_time = $realtime;
  always @(posedge dut.core_rst) reset_time = $realtime;

  task automatic finish_run(input string verdict);
    $display("BRIDGE_RESET %s", verdict);
    $finish;
  endtask

  // One NONSEQ word transfer. The inputs change drive_skew after a fabric edge, and
  // the outputs are read there too, so they hold what the next edge samples.
  task automatic transfer(input logic write, input logic [11:0] offset, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data);
    int waits;

    @(posedge fabric_clk);
    #(drive_skew);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = offset;

    @(posedge fabric_clk);
    #(drive_skew);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (waits == WAIT_LIMIT) begin
        finish_run($sformatf("FAIL: access to 0x%03h hung for %0d wait states", offset, waits));
      end
      @(posedge fabric_clk);
      #(drive_skew);
      waits++;
    end
    error = hresp;
    read_data = hrdata;
  endtask

  // The register block raises ack on the third core edge after req, and the internal reset
  // starts on the second edge after the pin falls, so the pin falls just after edge lead + 1.
  task automatic reset_after_ack();
    @(posedge dut.reg_req);
    repeat (lead + 1) @(posedge core_clk);
    #(drive_skew);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(drive_skew);
    core_rst_n = 1'b1;
  endtask

  initial begin
    logic        error;
    logic [31:0] data;
    realtime     measured_lead;
    string       response;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase));
    void'($value$plusargs("lead=%d", lead));
    expect_okay = $test$plusargs("expect_okay");

    // clocks made as in tpf_tb, so that a fabric phase means the same in both
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    // start-up reset and sweep
    repeat (6) @(posedge fabric_clk);
    #(drive_skew);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait (train_ready === 1'b1);
    repeat (4) @(posedge fabric_clk);

    // a value that the reset will change
    transfer(1'b1, QUIET_OFFSET, QUIET_WRITTEN, error, data);
    if (error !== 1'b0) begin
      finish_run("FAIL: write of QUIET before the reset got ERROR");
    end

    // The read starts on a fixed fabric edge, so that the edge which raises req moves with the
    // fabric phase. Started after a core event, it would land on the same one of the two
    // alignments that a run has at 1.000 ns for most phases.
    if (fabric_cycle >= READ_CYCLE) begin
      finish_run($sformatf("FAIL: fabric edge %0d passed before the read", READ_CYCLE));
    end
    wait (fabric_cycle == READ_CYCLE);

    // the read under test
    fork
      reset_after_ack();
      transfer(1'b0, QUIET_OFFSET, '0, error, data);
    join

    // Edges fall on whole picoseconds, so the measured lead must match to within one.
    measured_lead = (reset_time - ack_time) / core_period;
    case (error)
      1'b0: response = "OKAY";
      1'b1: response = "ERROR";
      default: response = "unknown";
    endcase
    $display("BRIDGE_RESET period %0.3f phase %0.2f lead %0d: ack %0.3f ns, internal reset %0.3f ns, %s, hrdata %h",
             core_period, fabric_phase, lead, ack_time, reset_time, response, data);
    if (ack_time == 0 || reset_time < ack_time || measured_lead < lead - 0.001 || measured_lead > lead + 0.001) begin
      finish_run($sformatf("FAIL: internal reset %0.3f core cycles after ack, %0d intended", measured_lead, lead));
    end

    // checks of the response
    if (error === 1'b0 && data !== QUIET_WRITTEN) begin
      finish_run($sformatf("FAIL: OKAY with 0x%h, 0x%h expected", data, QUIET_WRITTEN));
    end
    if (response == "unknown") begin
      finish_run("FAIL: response unknown");
    end
    if (error && (lead >= 2 || expect_okay)) begin
      finish_run($sformatf("FAIL: ERROR at lead %0d", lead));
    end

    // served again after the sweep, with the reset value
    wait (train_ready === 1'b0);
    wait (train_ready === 1'b1);
    repeat (4) @(posedge fabric_clk);
    transfer(1'b0, QUIET_OFFSET, '0, error, data);
    if (error !== 1'b0 || data !== QUIET_RESET) begin
      finish_run($sformatf("FAIL: read after the sweep gave %s with 0x%h", error ? "ERROR" : "OKAY", data));
    end

    finish_run("PASS");
  end

  // whole-run limit
  initial begin
    #5000;
    finish_run("FAIL: run longer than 5 us");
  end

endmodule
