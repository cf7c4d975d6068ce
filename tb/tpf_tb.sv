// Self-checking top-level testbench of quartzsite_tpf, one test per run (+test=NAME)
`timescale 1ns/1ps
module tpf_tb;

  // register map
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_DEGREE        = 12'h004;
  localparam logic [11:0] REG_QUIET         = 12'h008;
  localparam logic [11:0] REG_LEARN_WINDOW  = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT       = 12'h010;
  localparam logic [11:0] REG_CONF_MIN      = 12'h014;
  localparam logic [11:0] REG_ID            = 12'h018;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h01C;
  localparam logic [11:0] REG_COUNT         = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h5154_5046;

  // counter indices
  localparam int CNT_RECORDS       = 0;
  localparam int CNT_MISSES        = 1;
  localparam int CNT_LOOKUP_HITS   = 2;
  localparam int CNT_LOOKUP_DROPS  = 3;
  localparam int CNT_INSERTS       = 4;
  localparam int CNT_INSERT_DROPS  = 5;
  localparam int CNT_HIST_WRITES   = 6;
  localparam int CNT_HIST_DROPS    = 7;
  localparam int CNT_CHAIN_LEARNS  = 8;
  localparam int CNT_CHAIN_DROPS   = 9;
  localparam int CNT_HOPS          = 10;
  localparam int CNT_REQUESTS      = 11;
  localparam int CNT_FILTER_DROPS  = 12;
  localparam int CNT_FB_USED       = 13;
  localparam int CNT_FB_UNUSED     = 14;
  localparam int CNT_CONTEXTS      = 15;

  // AHB responses as the master reports them
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int HUNG    = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // training record kinds: DEMAND takes its hit flags from what was prefetched
  localparam logic [1:0] DEMAND = 2'd0;
  localparam logic [1:0] MISS   = 2'd1;
  localparam logic [1:0] L2HIT  = 2'd2;
  localparam logic [1:0] PFHIT  = 2'd3;

  // timing of the specification
  localparam int CREDITS          = 8;
  localparam int SWEEP_CYCLES     = 256;
  localparam int SWEEP_SLACK      = 16;
  localparam int RESET_REACTION   = 3;
  localparam int CORE_RESET_MIN   = 4;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int TRIGGER_LATENCY  = 7;
  localparam int LATENCY_LIMIT    = 8;

  typedef struct packed {
    logic [15:0] gap;
    logic [1:0]  kind;
    logic [21:0] pc;
    logic [39:0] line;
  } record_t;

  typedef struct packed {
    logic [15:0] gap;
    logic [47:0] data;
  } feedback_t;

  // ---------------------------------------------------------------------------------------
  // clocks and ports

  real core_period   = 1.176;
  real fabric_period = 2.5;
  real fabric_phase  = 0.0;
  real drive_skew    = 0.1;
  real sample_skew   = 0.05;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_cycle   = 0;
  longint fabric_cycle = 0;

  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;
  logic        train_valid  = 1'b0;
  logic        train_ready;
  logic [63:0] train_data   = '0;
  logic        fb_valid     = 1'b0;
  logic [47:0] fb_data      = '0;
  logic        pf_valid;
  logic [49:0] pf_data;
  logic        pf_credit;
  logic        l2_credit;
  logic        noise_credit = 1'b0;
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

  // credits the bench sends on purpose where the design must ignore them
  assign pf_credit = l2_credit | noise_credit;

  quartzsite_tpf dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .pf_credit (l2_credit)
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

  // ---------------------------------------------------------------------------------------
  // results

  string test_name = "";
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors < 30) begin
      $display("FAIL: core cycle %0d: %s", core_cycle, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic void note(input string message);
    $display("INFO: core cycle %0d: %s", core_cycle, message);
  endfunction

  // ---------------------------------------------------------------------------------------
  // cycle steps: inputs change drive_skew after a rising edge, outputs are read sample_skew
  // before the next one

  task automatic core_drive_point();
    @(posedge core_clk);
    #(drive_skew);
  endtask

  task automatic core_sample_point();
    #(core_period - drive_skew - sample_skew);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #(drive_skew);
  endtask

  task automatic fabric_drive_point();
    @(posedge fabric_clk);
    #(drive_skew);
  endtask

  // ---------------------------------------------------------------------------------------
  // record and line helpers

  function automatic logic [21:0] pc_of(input int stream, input int owner);
    logic [14:0] tag;
    tag = 15'(owner * 613) ^ 15'h2a5;
    return {tag, stream[6:0]};
  endfunction

  // Lines spread over index sets; salt keeps the lines of different phases apart.
  function automatic logic [39:0] line_of(input int stream, input int index, input int salt);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] b4;
    b4 = 8'h40 + salt[7:0];
    b3 = stream[7:0];
    b2 = index[7:0];
    b1 = 8'(stream * 37 + index * 11 + salt * 5);
    b0 = 8'(index * 73) ^ 8'(stream * 151) ^ 8'(salt * 29);
    return {b4, b3, b2, b1, b0};
  endfunction

  function automatic logic [63:0] record_data(input logic [39:0] line, input logic [21:0] pc,
                                              input logic hit, input logic pf_hit);
    return {line, pc, hit, pf_hit};
  endfunction

  function automatic record_t make_record(input int gap, input logic [1:0] kind,
                                          input logic [21:0] pc, input logic [39:0] line);
    record_t r;
    r.gap = 16'(gap);
    r.kind = kind;
    r.pc = pc;
    r.line = line;
    return r;
  endfunction

  function automatic logic [39:0] pf_line(input logic [49:0] data);
    return data[49:10];
  endfunction

  function automatic logic [6:0] pf_stream(input logic [49:0] data);
    return data[9:3];
  endfunction

  // ---------------------------------------------------------------------------------------
  // training and feedback players, request monitor, scoreboard

  record_t   train_q[$];
  feedback_t fb_q[$];

  bit     train_busy = 1'b0;
  bit     train_flush = 1'b0;
  longint train_offered = 0;
  longint train_accepted = 0;
  longint records_trained = 0;
  longint records_missed = 0;
  longint fb_used_sent = 0;
  longint fb_unused_sent = 0;
  longint pf_total = 0;
  longint accept_cycle[$];
  logic [63:0] accept_data[$];

  // {stream, line} of every line recorded since the last core reset
  bit recorded[logic [46:0]];
  // prefetched lines not yet used by a demand record
  int prefetched[logic [39:0]];
  bit scoreboard_on = 1'b1;

  task automatic train_player();
    record_t     current;
    bit          have;
    bit          built;
    int          gap_left;
    logic [63:0] data;
    logic        hit;
    logic        pf_hit;

    have = 1'b0;
    built = 1'b0;
    gap_left = 0;
    data = '0;
    forever begin
      core_drive_point();
      if (train_flush) begin
        have = 1'b0;
        train_flush = 1'b0;
      end
      if (!have && train_q.size() > 0) begin
        current = train_q.pop_front();
        have = 1'b1;
        built = 1'b0;
        gap_left = int'(current.gap);
      end
      train_busy = have || (train_q.size() > 0);
      if (have && gap_left == 0) begin
        if (!built) begin
          case (current.kind)
            DEMAND: begin
              pf_hit = prefetched.exists(current.line);
              hit = pf_hit;
              if (pf_hit) begin
                prefetched[current.line]--;
                if (prefetched[current.line] == 0) begin
                  prefetched.delete(current.line);
                end
              end
            end
            MISS: begin
              hit = 1'b0;
              pf_hit = 1'b0;
            end
            L2HIT: begin
              hit = 1'b1;
              pf_hit = 1'b0;
            end
            default: begin
              hit = 1'b1;
              pf_hit = 1'b1;
            end
          endcase
          data = record_data(current.line, current.pc, hit, pf_hit);
          built = 1'b1;
        end
        train_valid = 1'b1;
        train_data = data;
        train_offered++;
      end else begin
        train_valid = 1'b0;
        if (have) begin
          gap_left--;
        end
      end

      core_sample_point();
      if (train_valid && train_ready === 1'b1) begin
        train_accepted++;
        accept_cycle.push_back(core_cycle);
        accept_data.push_back(data);
        if (!data[1] || data[0]) begin
          records_trained++;
          recorded[{data[8:2], data[63:24]}] = 1'b1;
        end
        if (!data[1]) begin
          records_missed++;
        end
        have = 1'b0;
        train_busy = (train_q.size() > 0);
      end
    end
  endtask

  task automatic fb_player();
    feedback_t current;
    bit        have;
    int        gap_left;

    have = 1'b0;
    gap_left = 0;
    forever begin
      core_drive_point();
      if (!have && fb_q.size() > 0) begin
        current = fb_q.pop_front();
        have = 1'b1;
        gap_left = int'(current.gap);
      end
      if (have && gap_left == 0) begin
        fb_valid = 1'b1;
        fb_data = current.data;
        have = 1'b0;
        if (!reset_pending && core_rst_n) begin
          if (current.data[0]) begin
            fb_used_sent++;
          end else begin
            fb_unused_sent++;
          end
        end
      end else begin
        fb_valid = 1'b0;
        if (have) begin
          gap_left--;
        end
      end
    end
  endtask

  task automatic train_drain(input int limit);
    int waited;
    waited = 0;
    while ((train_busy || train_q.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("training records still waiting after %0d cycles", limit));
      train_q.delete();
      train_flush = 1'b1;
    end
    #(drive_skew);
  endtask

  // requests and the reset windows
  longint  rst_fall_cycle = -1;
  longint  rst_rise_cycle = -1;
  longint  ready_rise_cycle = -1;
  realtime rst_fall_time = 0.0;
  realtime ready_rise_time = 0.0;
  int      sweep_cycles = -1;
  bit      reset_pending = 1'b0;
  bit      core_rst_seen_low = 1'b0;
  bit      ready_checks_on = 1'b0;

  task automatic core_monitor();
    forever begin
      @(posedge core_clk);
      #(core_period - sample_skew);

      if (core_rst_n === 1'b0) begin
        if (!core_rst_seen_low) begin
          rst_fall_cycle = core_cycle;
          rst_fall_time = $realtime;
          reset_pending = 1'b1;
        end
        core_rst_seen_low = 1'b1;
      end else if (core_rst_seen_low) begin
        core_rst_seen_low = 1'b0;
        rst_rise_cycle = core_cycle;
        recorded.delete();
        prefetched.delete();
        records_trained = 0;
        records_missed = 0;
        fb_used_sent = 0;
        fb_unused_sent = 0;
        pf_total = 0;
      end

      // From the cycle after the internal reset starts until the sweep ends, the training
      // and request ports are idle.
      if (reset_pending) begin
        if (core_cycle >= rst_fall_cycle + RESET_REACTION) begin
          if (train_ready === 1'b1 && core_rst_n === 1'b1 && rst_rise_cycle > rst_fall_cycle) begin
            reset_pending = 1'b0;
            ready_rise_cycle = core_cycle;
            ready_rise_time = $realtime;
            sweep_cycles = int'(core_cycle - rst_rise_cycle);
            if (ready_checks_on && (sweep_cycles < SWEEP_CYCLES || sweep_cycles > SWEEP_CYCLES + SWEEP_SLACK)) begin
              fail($sformatf("train_ready rose %0d cycles after core_rst_n, not %0d to %0d",
                             sweep_cycles, SWEEP_CYCLES, SWEEP_CYCLES + SWEEP_SLACK));
            end
          end else begin
            if (ready_checks_on && train_ready !== 1'b0) begin
              fail($sformatf("train_ready %b during core reset or sweep", train_ready));
            end
            if (ready_checks_on && pf_valid !== 1'b0) begin
              fail($sformatf("pf_valid %b during core reset or sweep", pf_valid));
            end
          end
        end
      end else if (ready_checks_on && train_ready !== 1'b1) begin
        fail($sformatf("train_ready %b outside reset", train_ready));
      end

      if (pf_valid === 1'b1 && core_rst_n === 1'b1) begin
        pf_total++;
        if (scoreboard_on && !recorded.exists({pf_stream(pf_data), pf_line(pf_data)})) begin
          fail($sformatf("request %h: line %h never recorded for stream %0d since reset",
                         pf_data, pf_line(pf_data), pf_stream(pf_data)));
        end
        if (pf_data[2] === 1'b0 && pf_data[1:0] !== 2'b00) begin
          fail($sformatf("request %h: confidence %0d without chained", pf_data, pf_data[1:0]));
        end
        if (prefetched.exists(pf_line(pf_data))) begin
          prefetched[pf_line(pf_data)]++;
        end else begin
          prefetched[pf_line(pf_data)] = 1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // resets

  task automatic core_reset(input int cycles);
    core_drive_point();
    core_rst_n = 1'b0;
    repeat (cycles) begin
      core_drive_point();
    end
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    fabric_drive_point();
    fabric_rst_n = 1'b0;
    repeat (cycles) begin
      fabric_drive_point();
    end
    fabric_rst_n = 1'b1;
  endtask

  // Both pins fall together and each rises after its own number of cycles.
  task automatic both_resets(input int core_cycles, input int fabric_cycles);
    fabric_drive_point();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) begin
          core_drive_point();
        end
        core_rst_n = 1'b1;
      end
      begin
        repeat (fabric_cycles) begin
          fabric_drive_point();
        end
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_train_ready(input int limit);
    int waited;
    waited = 0;
    while (reset_pending && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (reset_pending) begin
      fail($sformatf("train_ready still low %0d cycles after reset", limit));
    end
    #(drive_skew);
  endtask

  // The first fabric cycle in which the bridge can take a transfer after fabric_rst_n rose
  // at the drive point of the cycle before: its internal reset ends at the second edge.
  task automatic fabric_after_reset();
    fabric_drive_point();
  endtask

  // Both resets, longer than their minimum, then the sweep.
  task automatic start_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (8) begin
          core_drive_point();
        end
        core_rst_n = 1'b1;
      end
      begin
        repeat (6) begin
          fabric_drive_point();
        end
        fabric_rst_n = 1'b1;
      end
    join
    u_check.core_armed = 1'b1;
    u_check.fabric_armed = 1'b1;
    ready_checks_on = 1'b1;
    wait_train_ready(SWEEP_CYCLES * 2);
    note($sformatf("train_ready rose %0d cycles after core_rst_n", sweep_cycles));
  endtask

  // ---------------------------------------------------------------------------------------
  // register access

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    u_ahb.write(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("write of %h to %h got response %0d", data, addr, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    u_ahb.read(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %h got response %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic counter_read(input int index, output logic [31:0] data);
    reg_read(REG_COUNT + 12'(4 * index), data);
  endtask

  task automatic counter_expect(input int index, input longint expected, input string what);
    logic [31:0] data;
    counter_read(index, data);
    if (data !== 32'(expected)) begin
      fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, index, data, expected));
    end
  endtask

  // The counters that the bench counts itself, since the last core reset.
  task automatic bench_counters_expect(input string what);
    counter_expect(CNT_RECORDS, records_trained, {what, ": RECORDS"});
    counter_expect(CNT_MISSES, records_missed, {what, ": MISSES"});
    counter_expect(CNT_REQUESTS, pf_total, {what, ": REQUESTS"});
    counter_expect(CNT_FB_USED, fb_used_sent, {what, ": FB_USED"});
    counter_expect(CNT_FB_UNUSED, fb_unused_sent, {what, ": FB_UNUSED"});
  endtask

  // Judges an access made across a core reset whose pin fell at fall_time. The bridge may
  // still answer OKAY until it can have seen core_busy, then ERROR until the sweep has ended
  // and core_busy has crossed back.
  function automatic void judge_core_reset_access(input string what, input int index, input logic write,
                                                  input realtime fall_time, input realtime ready_time,
                                                  input logic [31:0] old_value, input logic [31:0] new_value);
    int          resp;
    logic [31:0] data;
    realtime     start_time;
    realtime     end_time;
    realtime     known;
    realtime     cleared;

    resp = u_ahb.tr_resp[index];
    data = u_ahb.tr_rdata[index];
    start_time = u_ahb.tr_start_time[index];
    end_time = u_ahb.tr_end_time[index];
    known = fall_time + 3 * core_period + 4 * fabric_period;
    cleared = ready_time + 4 * fabric_period;

    if (resp == HUNG || resp == ABORTED) begin
      fail($sformatf("%s: access started at %0t never completed", what, start_time));
    end else if (end_time <= fall_time || end_time < known) begin
      if (resp == OKAY && !write && data !== old_value) begin
        fail($sformatf("%s: read ending at %0t, before the reset was known, returned %h, expected %h",
                       what, end_time, data, old_value));
      end
      if (end_time <= fall_time && resp != OKAY) begin
        fail($sformatf("%s: access ending at %0t, before the reset, got ERROR", what, end_time));
      end
    end else if (start_time < ready_time) begin
      if (resp != ERROR) begin
        fail($sformatf("%s: access from %0t to %0t, across the core reset or sweep (%0t to %0t), got OKAY",
                       what, start_time, end_time, fall_time, ready_time));
      end
    end else if (resp == OKAY) begin
      if (!write && data !== new_value) begin
        fail($sformatf("%s: read at %0t after the sweep returned %h, expected %h", what, start_time, data, new_value));
      end
    end else if (start_time >= cleared) begin
      fail($sformatf("%s: access at %0t, after the sweep ended at %0t, got ERROR", what, start_time, ready_time));
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // stimulus blocks

  // Trains a stream with its lines in order, one record a cycle after the first gap.
  function automatic void queue_stream(input int stream, input int lines, input int salt, input int first_gap);
    for (int i = 0; i < lines; i++) begin
      train_q.push_back(make_record(i == 0 ? first_gap : 0, MISS, pc_of(stream, stream),
                                    line_of(stream, i, salt)));
    end
  endfunction

  function automatic void queue_trigger(input int stream, input int index, input int salt, input int gap);
    train_q.push_back(make_record(gap, MISS, pc_of(stream, stream), line_of(stream, index, salt)));
  endfunction

  function automatic int requests_since(input int from);
    return u_l2.req_data.size() - from;
  endfunction

  // Requests of one stream from log index 'from' on, in the order sent.
  function automatic void stream_requests(input int from, input int stream, ref logic [49:0] found[$]);
    found.delete();
    for (int i = from; i < u_l2.req_data.size(); i++) begin
      if (pf_stream(u_l2.req_data[i]) == 7'(stream)) begin
        found.push_back(u_l2.req_data[i]);
      end
    end
  endfunction

  // Checks that the requests of a stream since 'from' are exactly lines first..first+count-1,
  // in order and without the chained bit.
  function automatic void expect_stream_requests(input string what, input int from, input int stream,
                                                 input int first, input int count, input int salt);
    logic [49:0] found[$];
    stream_requests(from, stream, found);
    if (found.size() != count) begin
      fail($sformatf("%s: %0d requests for stream %0d, expected %0d", what, found.size(), stream, count));
    end
    for (int i = 0; i < count && i < found.size(); i++) begin
      if (pf_line(found[i]) !== line_of(stream, first + i, salt) || found[i][2:0] !== 3'b000) begin
        fail($sformatf("%s: request %0d of stream %0d is %h (line %h), expected line %h unchained",
                       what, i, stream, found[i], pf_line(found[i]), line_of(stream, first + i, salt)));
      end
    end
  endfunction

  function automatic int requests_in(input longint start, input int cycles);
    int count;
    count = 0;
    for (int i = 0; i < u_l2.req_cycle.size(); i++) begin
      if (u_l2.req_cycle[i] >= start && u_l2.req_cycle[i] < start + cycles) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------
  // +test=latency: first request after a trigger, and the effective DEGREE

  task automatic test_latency();
    int     from;
    longint trigger_cycle;
    int     latency;
    int     salt;

    salt = 1;

    // four streams of four words, 100 idle cycles apart so that no chain is learned
    for (int s = 0; s < 4; s++) begin
      queue_stream(10 + s, 12, salt, 100);
    end
    train_drain(2000);
    core_wait(300);

    // trigger without contention: slot 0 of the first word misses again
    from = u_l2.req_data.size();
    queue_trigger(10, 0, salt, 0);
    train_drain(100);
    trigger_cycle = accept_cycle[accept_cycle.size() - 1];
    core_wait(200);
    if (requests_since(from) == 0) begin
      fail("no request after the trigger");
      latency = 1000;
    end else begin
      latency = int'(u_l2.req_cycle[from] - trigger_cycle);
    end
    $display("FIGURE first_prefetch_cycles %0d", latency);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("first request %0d cycles after the trigger, limit %0d", latency, LATENCY_LIMIT));
    end else if (latency != TRIGGER_LATENCY) begin
      fail($sformatf("first request %0d cycles after the trigger, specified %0d", latency, TRIGGER_LATENCY));
    end

    // DEGREE 4 from reset: four requests, then nothing without confirmations
    expect_stream_requests("DEGREE 4", from, 10, 1, 4, salt);
    if (requests_since(from) != 4) begin
      fail($sformatf("DEGREE 4: %0d requests in all, expected 4", requests_since(from)));
    end

    // DEGREE 0 acts as 1, above 8 as 8
    reg_write(REG_DEGREE, 0);
    from = u_l2.req_data.size();
    queue_trigger(11, 0, salt, 0);
    train_drain(100);
    core_wait(200);
    expect_stream_requests("DEGREE 0", from, 11, 1, 1, salt);

    reg_write(REG_DEGREE, 12);
    from = u_l2.req_data.size();
    queue_trigger(12, 0, salt, 0);
    train_drain(100);
    core_wait(200);
    expect_stream_requests("DEGREE 12", from, 12, 1, 8, salt);

    // a confirmation lets the context send one more
    from = u_l2.req_data.size();
    reg_write(REG_DEGREE, 2);
    queue_trigger(13, 0, salt, 0);
    train_drain(100);
    core_wait(100);
    train_q.push_back(make_record(0, PFHIT, pc_of(13, 13), line_of(13, 1, salt)));
    train_drain(100);
    core_wait(100);
    expect_stream_requests("DEGREE 2 and one confirmation", from, 13, 1, 3, salt);

    bench_counters_expect("latency");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=credits: 8 credits, returns withheld, at 6 and at 7 cycles

  task automatic credit_phase(input int first_stream, input int latency, input int salt,
                              input int window, input int expected);
    int     from;
    longint start;
    int     count;

    u_l2.latency = latency;
    u_l2.latency_max = latency;
    from = u_l2.req_data.size();
    for (int s = 0; s < 8; s++) begin
      queue_trigger(first_stream + s, 0, salt, 0);
    end
    train_drain(100);
    core_wait(300);
    if (requests_since(from) != 64) begin
      fail($sformatf("return at %0d cycles: %0d requests from 8 triggers at DEGREE 8, expected 64",
                     latency, requests_since(from)));
    end
    for (int s = 0; s < 8; s++) begin
      expect_stream_requests($sformatf("return at %0d cycles", latency), from, first_stream + s, 1, 8, salt);
    end
    if (requests_since(from) > 0) begin
      start = u_l2.req_cycle[from];
      count = requests_in(start, window);
      note($sformatf("credits returned at %0d cycles: %0d requests in %0d cycles, rate %0.4f",
                     latency, count, window, real'(count) / real'(window)));
      if (count != expected) begin
        fail($sformatf("credits returned at %0d cycles: %0d requests in %0d cycles, specified %0d (rate %0.4f)",
                       latency, count, window, expected, real'(expected) / real'(window)));
      end
    end
  endtask

  task automatic test_credits();
    int salt;
    int from;

    salt = 2;
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_DEGREE, 8);

    // 18 streams of four words each
    for (int s = 0; s < 18; s++) begin
      queue_stream(20 + s, 12, salt, 4);
    end
    train_drain(4000);
    core_wait(300);

    // no credit comes back: the port stops after 8 requests
    u_l2.returning = 1'b0;
    from = u_l2.req_data.size();
    queue_trigger(36, 0, salt, 0);
    queue_trigger(37, 0, salt, 0);
    train_drain(100);
    core_wait(300);
    if (requests_since(from) != CREDITS) begin
      fail($sformatf("without credit returns %0d requests went out, expected %0d", requests_since(from), CREDITS));
    end

    // the credits come back and the other 8 requests follow
    u_l2.returning = 1'b1;
    u_l2.release_held();
    core_wait(100);
    expect_stream_requests("withheld credits", from, 36, 1, 8, salt);
    expect_stream_requests("withheld credits", from, 37, 1, 8, salt);

    // 8 credits cover a return at 6 cycles; at 7 cycles the rate falls to 8 in 9
    credit_phase(20, 6, salt, 56, 56);
    credit_phase(28, 7, salt, 63, 56);

    bench_counters_expect("credits");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=workload: one record a cycle over interleaved streams, sustained replay

  int workload_streams = 6;
  int workload_lines   = 24;
  int workload_rounds  = 20;
  int workload_slow    = 2;

  task automatic test_workload();
    int     salt;
    longint offered_before;
    longint accepted_before;
    int     first_record;
    int     window_first;
    longint window_start;
    longint window_end;
    int     window_requests;
    int     window_cycles;
    int     window_misses;
    int     round_records;

    salt = 3;
    offered_before = train_offered;
    accepted_before = train_accepted;
    first_record = accept_cycle.size();
    round_records = workload_streams * workload_lines;

    // Round 0 records the streams. In the next rounds an L2 hit follows every demand record, so
    // replay gets DEGREE requests ahead; after that every record is a demand access.
    for (int round = 0; round < workload_rounds; round++) begin
      for (int i = 0; i < workload_lines; i++) begin
        for (int s = 0; s < workload_streams; s++) begin
          train_q.push_back(make_record(0, round == 0 ? MISS : DEMAND, pc_of(40 + s, 40 + s),
                                        line_of(40 + s, i, salt)));
          if (round >= 1 && round <= workload_slow) begin
            train_q.push_back(make_record(0, L2HIT, pc_of(70, 70), line_of(70, i * 8 + s, salt + round)));
          end
        end
      end
    end
    train_drain(workload_rounds * round_records * 4);

    // the window starts with the second round of demand records alone
    window_first = first_record + round_records * (2 + 2 * workload_slow);
    if (accept_cycle.size() <= window_first) begin
      fail("workload records missing");
      return;
    end
    window_start = accept_cycle[window_first];
    window_end = accept_cycle[accept_cycle.size() - 1];
    window_cycles = int'(window_end - window_start) + 1;
    window_requests = requests_in(window_start, window_cycles);
    window_misses = 0;
    for (int i = window_first; i < accept_data.size(); i++) begin
      if (!accept_data[i][1]) begin
        window_misses++;
      end
    end

    $display("FIGURE train_rate %0.4f", real'(train_accepted - accepted_before) / real'(train_offered - offered_before));
    $display("FIGURE prefetch_rate %0.4f", real'(window_requests) / real'(window_cycles));
    note($sformatf("window of cycles %0d to %0d (%0.2f us): %0d requests in %0d cycles, %0d demand misses",
                   window_start, window_end, window_cycles * core_period / 1000.0, window_requests,
                   window_cycles, window_misses));
    if (train_accepted - accepted_before != train_offered - offered_before) begin
      fail($sformatf("%0d records offered, %0d accepted", train_offered - offered_before,
                     train_accepted - accepted_before));
    end
    if (window_requests != window_cycles) begin
      fail($sformatf("sustained replay sent %0d requests in %0d cycles", window_requests, window_cycles));
    end
    if (window_misses != 0) begin
      fail($sformatf("%0d demand records in the window were not prefetched", window_misses));
    end
    core_wait(200);
    bench_counters_expect("workload");
  endtask

  // ---------------------------------------------------------------------------------------
  // run selection

  longint watchdog_ns;

  initial begin
    int  hash;
    real phase;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", core_period));

    // fabric_clk phase differs from run to run
    hash = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      hash = (hash * 31 + int'(test_name[i])) % 1000003;
    end
    fabric_phase = 0.05 + 0.1 * (hash % 24);
    if ($value$plusargs("fabric_phase_ns=%f", phase)) begin
      fabric_phase = phase;
    end
    void'($urandom(hash));

    u_l2.drive_delay = drive_skew;
    u_l2.sample_delay = core_period - drive_skew - sample_skew;
    u_ahb.drive_delay = drive_skew;
    u_ahb.sample_delay = fabric_period - drive_skew - sample_skew;
    u_check.core_sample_delay = core_period - sample_skew;
    u_check.fabric_sample_delay = fabric_period - sample_skew;

    $display("INFO: test %s, core_clk %0.3f ns, fabric_clk %0.3f ns with phase %0.3f ns",
             test_name, core_period, fabric_period, fabric_phase);

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk) begin
          core_cycle++;
        end
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
          if (fabric_clk) begin
            fabric_cycle++;
          end
        end
      end
      train_player();
      fb_player();
      core_monitor();
    join_none

    case (test_name)
      "workload": watchdog_ns = 100000;
      "vectors":  watchdog_ns = 2000000;
      default:    watchdog_ns = 200000;
    endcase
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    if (test_name != "resets") begin
      start_up();
    end
    case (test_name)
      "latency":      test_latency();
      "credits":      test_credits();
      "workload":     test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    int    total;
    string reason;
    total = errors + u_l2.errors + u_ahb.errors + u_check.errors;
    reason = first_error;
    if (reason == "") begin
      reason = u_l2.first_error;
    end
    if (reason == "") begin
      reason = u_ahb.first_error;
    end
    if (reason == "") begin
      reason = u_check.first_error;
    end
    $display("INFO: test %s ends at core cycle %0d, fabric cycle %0d, %0d requests",
             test_name, core_cycle, fabric_cycle, u_l2.req_data.size());
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks, first: %s", test_name, total, reason);
    end
    $finish;
  endfunction

endmodule
