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

  // training record kinds {reactive, hit, prefetch hit}: DEMAND takes its flags from what was
  // prefetched, the others are sent as they are
  localparam logic [2:0] DEMAND = 3'b100;
  localparam logic [2:0] MISS   = 3'b000;
  localparam logic [2:0] L2HIT  = 3'b010;
  localparam logic [2:0] PFHIT  = 3'b011;

  // timing of the specification
  localparam int CREDITS          = 8;
  localparam int CONTEXTS         = 8;
  localparam int SWEEP_CYCLES     = 256;
  localparam int RESET_REACTION   = 3;
  localparam int CORE_RESET_MIN   = 4;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int TRIGGER_LATENCY  = 7;
  localparam int LATENCY_LIMIT    = 8;
  localparam int SWEPT_CYCLES     = 28;
  localparam int SWEPT_OFFSETS    = 8;

  typedef struct packed {
    logic [15:0] gap;
    logic [2:0]  kind;
    logic [21:0] pc;
    logic [39:0] line;
  } record_t;

  typedef struct packed {
    logic [15:0] gap;
    logic [47:0] data;
  } feedback_t;

  // ---------------------------------------------------------------------------------------
  // clocks and ports

  // Every clock edge falls on an even picosecond: the half periods (588 or 500 ps, and 1250 ps)
  // are even and the fabric phase is taken to a 2 ps step. Both skews are odd, so every drive
  // and sample point lies on an odd picosecond and no input can change on an edge of either
  // clock, whatever the phase.
  real core_period   = 1.176;
  real fabric_period = 2.5;
  real fabric_phase  = 0.0;
  real drive_skew    = 0.101;
  real sample_skew   = 0.051;
  localparam int PHASE_STEP_PS = 2;
  localparam int PHASE_STEPS   = 1250;
  localparam int PHASE_SCRAMBLE = 617;
  int seed = 1;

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

  string counter_name[16] = '{"RECORDS", "MISSES", "LOOKUP_HITS", "LOOKUP_DROPS", "INSERTS", "INSERT_DROPS",
                              "HIST_WRITES", "HIST_DROPS", "CHAIN_LEARNS", "CHAIN_DROPS", "HOPS", "REQUESTS",
                              "FILTER_DROPS", "FB_USED", "FB_UNUSED", "CONTEXTS"};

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

  function automatic record_t make_record(input int gap, input logic [2:0] kind,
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

  function automatic string describe(input logic [49:0] data);
    return $sformatf("%h (line %h stream %0d chained %b confidence %0d)", data, data[49:10], data[9:3], data[2],
                     data[1:0]);
  endfunction

  // ---------------------------------------------------------------------------------------
  // training and feedback players, request monitor, scoreboard

  record_t   train_q[$];
  feedback_t fb_q[$];

  bit     train_busy = 1'b0;
  bit     train_flush = 1'b0;
  bit     players_hold = 1'b0;
  bit     random_inputs = 1'b0;
  bit     random_ahb = 1'b0;
  longint train_offered = 0;
  longint train_accepted = 0;
  longint records_trained = 0;
  longint records_missed = 0;
  longint fb_used_sent = 0;
  longint fb_unused_sent = 0;
  longint pf_total = 0;
  longint accept_cycle[$];
  logic [63:0] accept_data[$];

  // reset windows
  longint  rst_fall_cycle = -1;
  longint  rst_rise_cycle = -1;
  longint  ready_rise_cycle = -1;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime pin_fall_time = 0.0;
  realtime ready_rise_time = 0.0;
  int      sweep_cycles = -1;
  bit      reset_pending = 1'b0;
  bit      core_rst_seen_low = 1'b0;

  // Until the internal reset acts the ports run on, so a reset that falls while they are live
  // leaves a window of requests and accepted records that is judged like any other cycle.
  bit      window_live = 1'b0;
  int      window_requests = 0;
  int      window_records = 0;

  // train_ready is low in the cycle that ends at the third edge, so the record offered there
  // stays offered through the reset and the sweep
  bit          held_offered = 1'b0;
  logic [63:0] held_record = '0;
  longint      held_offer_cycle = -1;

  // The core outputs are defined from the third core_clk edge after core_rst_n falls, counting
  // the first edge that samples the pin. Nothing on them is judged before the first reset.
  longint  core_reset_acts = -1;
  longint  core_judge_from = -1;

  function automatic bit core_judged();
    return core_judge_from >= 0 && core_cycle >= core_judge_from;
  endfunction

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
      if (players_hold) begin
        continue;
      end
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
          if (current.kind[2]) begin
            pf_hit = prefetched.exists(current.line);
            hit = pf_hit;
            if (pf_hit) begin
              prefetched[current.line]--;
              if (prefetched[current.line] == 0) begin
                prefetched.delete(current.line);
              end
            end
          end else begin
            hit = current.kind[1];
            pf_hit = current.kind[0];
          end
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
      if (players_hold) begin
        continue;
      end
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


  task automatic core_monitor();
    forever begin
      @(posedge core_clk);
      #(core_period - sample_skew);

      if (core_rst_n === 1'b0) begin
        if (!core_rst_seen_low) begin
          rst_fall_cycle = core_cycle;
          rst_fall_time = $realtime;
          window_live = !reset_pending && core_judged();
          window_requests = 0;
          window_records = 0;
          held_offered = 1'b0;
          reset_pending = 1'b1;
        end
        core_rst_seen_low = 1'b1;
      end else if (core_rst_seen_low) begin
        core_rst_seen_low = 1'b0;
        rst_rise_cycle = core_cycle;
        rst_rise_time = $realtime;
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
        if (in_reset_window()) begin
          if (core_cycle < core_reset_acts - 1 && train_ready !== 1'b1) begin
            fail($sformatf("train_ready %b in cycle %0d after core_rst_n fell, before the internal reset acts",
                           train_ready, core_cycle - rst_fall_cycle));
          end
          if (core_cycle == core_reset_acts - 1) begin
            if (train_ready !== 1'b0) begin
              fail($sformatf("train_ready %b at the third core_clk edge after core_rst_n fell", train_ready));
            end
            held_offered = (train_valid === 1'b1);
            held_record = train_data;
            held_offer_cycle = core_cycle;
          end
          if (train_valid === 1'b1 && train_ready === 1'b1) begin
            window_records++;
          end
        end else if (core_reset_acts >= 0 && core_cycle >= core_reset_acts) begin
          if (train_ready === 1'b1 && core_rst_n === 1'b1 && rst_rise_cycle > rst_fall_cycle) begin
            reset_pending = 1'b0;
            ready_rise_cycle = core_cycle;
            ready_rise_time = $realtime;
            sweep_cycles = int'(core_cycle - rst_rise_cycle);
            if (sweep_cycles != SWEEP_CYCLES + RESET_REACTION) begin
              fail($sformatf("train_ready rose %0d cycles after core_rst_n, not %0d",
                             sweep_cycles, SWEEP_CYCLES + RESET_REACTION));
            end
          end else begin
            if (train_ready !== 1'b0) begin
              fail($sformatf("train_ready %b during core reset or sweep", train_ready));
            end
            if (pf_valid !== 1'b0) begin
              fail($sformatf("pf_valid %b during core reset or sweep", pf_valid));
            end
          end
        end
      end else if (core_judged() && train_ready !== 1'b1) begin
        fail($sformatf("train_ready %b outside reset", train_ready));
      end

      if (pf_valid === 1'b1 && core_judged() && (core_rst_n === 1'b1 || in_reset_window())) begin
        if (in_reset_window()) begin
          window_requests++;
        end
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

  function automatic bit in_reset_window();
    return reset_pending && window_live && core_reset_acts >= 0 && core_cycle < core_reset_acts;
  endfunction

  // Records of one stream, one a cycle, to be offered across the fall of core_rst_n
  function automatic void offer_across_reset(input int stream, input int records, input int salt);
    for (int i = 0; i < records; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(stream, stream), line_of(stream, i, salt)));
    end
  endfunction

  // With a record offered in every cycle, those of the first two edges after the fall are
  // taken. The one offered at the third is taken in the first cycle of train_ready after the
  // sweep, and in no cycle before.
  function automatic void held_record_expect(input string what);
    longint taken;
    taken = -1;
    if (!held_offered) begin
      fail($sformatf("%s: no record offered at the third edge after core_rst_n fell", what));
      return;
    end
    if (window_records != RESET_REACTION - 1) begin
      fail($sformatf("%s: %0d records taken in the cycles before the internal reset acted, expected %0d", what,
                     window_records, RESET_REACTION - 1));
    end
    for (int i = accept_cycle.size() - 1; i >= 0 && accept_cycle[i] >= held_offer_cycle; i--) begin
      if (accept_data[i] == held_record) begin
        taken = accept_cycle[i];
      end
    end
    if (taken != ready_rise_cycle) begin
      fail($sformatf("%s: record %h offered at the third edge after core_rst_n fell (cycle %0d) taken in cycle %0d, train_ready rose in %0d",
                     what, held_record, held_offer_cycle, taken, ready_rise_cycle));
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // resets

  function automatic void core_reset_falls(input longint first_edge);
    core_reset_acts = first_edge + RESET_REACTION - 1;
    if (core_judge_from < 0) begin
      core_judge_from = core_reset_acts;
      u_check.core_judge_from = core_reset_acts;
      u_l2.judge_from = core_reset_acts;
    end
  endfunction

  // The pin changes only at drive points, so the next edge is the first to sample it.
  always @(negedge core_rst_n) begin
    pin_fall_time = $realtime;
    core_reset_falls(core_cycle + 1);
  end

  // Each pin is held low for a number of its own cycles and rises at a drive point. Random
  // inputs of its domain stop at that same drive point, so no random value reaches a port
  // that has left reset.
  task automatic core_reset_low(input int cycles);
    bit quiet;
    core_rst_n = 1'b0;
    repeat (cycles - 1) begin
      core_drive_point();
    end
    @(posedge core_clk);
    quiet = random_inputs;
    random_inputs = 1'b0;
    #(drive_skew);
    core_rst_n = 1'b1;
    if (quiet) begin
      train_valid = 1'b0;
      fb_valid = 1'b0;
      noise_credit = 1'b0;
      players_hold = 1'b0;
    end
  endtask

  task automatic fabric_reset_low(input int cycles);
    bit quiet;
    fabric_rst_n = 1'b0;
    repeat (cycles - 1) begin
      fabric_drive_point();
    end
    @(posedge fabric_clk);
    quiet = random_ahb;
    random_ahb = 1'b0;
    #(drive_skew);
    fabric_rst_n = 1'b1;
    if (quiet) begin
      u_ahb.drive_idle();
    end
  endtask

  task automatic core_reset(input int cycles);
    core_drive_point();
    core_reset_low(cycles);
  endtask

  task automatic fabric_reset(input int cycles);
    fabric_drive_point();
    fabric_reset_low(cycles);
  endtask

  // The fabric pin falls first and the core pin at the next core drive point, each in its own
  // domain. Each rises after its own number of cycles.
  task automatic both_resets(input int core_cycles, input int fabric_cycles);
    fabric_drive_point();
    fork
      fabric_reset_low(fabric_cycles);
      core_reset(core_cycles);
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
    u_check.fabric_armed = 1'b1;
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
      fail($sformatf("%s: counter %0d %s reads %0d, expected %0d", what, index, counter_name[index % 16], data,
                     expected));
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

  // Work is either done or dropped and counted, so once the queues are empty these hold
  // whatever the pipeline timing. Only valid when no counter was cleared since the core reset.
  task automatic drop_counters_expect(input string what);
    logic [31:0] values[16];
    counters_read_all(values);
    if (values[CNT_HIST_WRITES] + values[CNT_HIST_DROPS] != values[CNT_INSERTS] + values[CNT_INSERT_DROPS]) begin
      fail($sformatf("%s: %0d history words written and %0d dropped, but %0d inserts written and %0d dropped",
                     what, values[CNT_HIST_WRITES], values[CNT_HIST_DROPS], values[CNT_INSERTS],
                     values[CNT_INSERT_DROPS]));
    end
    if (values[CNT_LOOKUP_HITS] + values[CNT_LOOKUP_DROPS] > values[CNT_MISSES]) begin
      fail($sformatf("%s: %0d lookup hits and %0d lookups dropped from %0d misses", what,
                     values[CNT_LOOKUP_HITS], values[CNT_LOOKUP_DROPS], values[CNT_MISSES]));
    end
    if (values[CNT_CONTEXTS] > values[CNT_LOOKUP_HITS]) begin
      fail($sformatf("%s: %0d contexts allocated from %0d lookup hits", what, values[CNT_CONTEXTS],
                     values[CNT_LOOKUP_HITS]));
    end
  endtask

  // edge times in whole picoseconds
  function automatic longint to_ps(input realtime t);
    return longint'(t * 1000.0);
  endfunction

  // The n-th rising fabric edge strictly after time_ps. An edge at the same instant samples
  // the old value, so it is not counted.
  function automatic longint fabric_edge_after(input longint time_ps, input int n);
    longint first;
    longint period;
    longint k;
    first = to_ps(fabric_phase) + to_ps(fabric_period) / 2;
    period = to_ps(fabric_period);
    k = (time_ps < first) ? 0 : (time_ps - first) / period + 1;
    return first + (k + n - 1) * period;
  endfunction

  // The 259th core edge after core_rst_n rose, where the busy flag falls.
  function automatic longint flag_fall_ps();
    return to_ps(rst_rise_time) + to_ps(sample_skew) + (SWEEP_CYCLES + RESET_REACTION - 1) * to_ps(core_period);
  endfunction

  // Judges an access made across a core reset whose pin was first sampled low at the edge
  // after fall_time. The access is judged by the edge that ends its first data-phase cycle.
  // Either response is allowed until the busy flag can have reached the bridge (4 core and 3
  // fabric edges), unless its req can only have risen after the pin fell. ERROR is required
  // until 3 fabric edges after the flag falls, and OKAY from then on.
  function automatic void judge_core_reset_access(input string what, input int index, input logic write,
                                                  input realtime fall_time, input realtime ready_time,
                                                  input logic [31:0] old_value, input logic [31:0] new_value);
    int          resp;
    logic [31:0] data;
    realtime     start_time;
    realtime     end_time;
    longint      decided;
    longint      known;
    longint      served;

    resp = u_ahb.tr_resp[index];
    data = u_ahb.tr_rdata[index];
    start_time = u_ahb.tr_start_time[index];
    end_time = u_ahb.tr_end_time[index];
    decided = to_ps(start_time) - to_ps(drive_skew) + 2 * to_ps(fabric_period);
    known = fabric_edge_after(to_ps(fall_time) + to_ps(sample_skew) + RESET_REACTION * to_ps(core_period), 3);
    served = fabric_edge_after(flag_fall_ps(), 3);

    if (resp == HUNG || resp == ABORTED) begin
      fail($sformatf("%s: access started at %0t never completed", what, start_time));
    end else if (end_time <= fall_time) begin
      if (resp != OKAY) begin
        fail($sformatf("%s: access ending at %0t, before the reset, got ERROR", what, end_time));
      end else if (!write && data !== old_value) begin
        fail($sformatf("%s: read ending at %0t, before the reset, returned %h, expected %h",
                       what, end_time, data, old_value));
      end
    end else if (decided < known) begin
      if (resp == OKAY && decided > to_ps(pin_fall_time)) begin
        fail($sformatf("%s: access whose first data-phase cycle ended at %0d ps, after the pin fell at %0d ps, got OKAY",
                       what, decided, to_ps(pin_fall_time)));
      end else if (resp == OKAY && !write && data !== old_value) begin
        fail($sformatf("%s: read ending at %0t, before the reset was known, returned %h, expected %h",
                       what, end_time, data, old_value));
      end
    end else if (decided < served) begin
      if (resp != ERROR) begin
        fail($sformatf("%s: access whose first data-phase cycle ended at %0d ps, between %0d and %0d ps, got OKAY",
                       what, decided, known, served));
      end
    end else if (resp != OKAY) begin
      fail($sformatf("%s: access whose first data-phase cycle ended at %0d ps, after the sweep (served from %0d ps, train_ready at %0t), got ERROR",
                     what, decided, served, ready_time));
    end else if (!write && data !== new_value) begin
      fail($sformatf("%s: read served at %0d ps after the sweep returned %h, expected %h", what, decided, data,
                     new_value));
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
    drop_counters_expect("latency");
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
    round_robin_check($sformatf("return at %0d cycles", latency), from, first_stream, 8);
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

  // The arbiter goes round the contexts, so a context that keeps offering waits for at most
  // CONTEXTS - 1 other requests. We allow twice that, for a turn missed while a word is read.
  function automatic void round_robin_check(input string what, input int from, input int first_stream,
                                            input int streams);
    int others[int];
    int longest;
    int stream;
    int last_index[int];

    longest = 0;
    for (int s = first_stream; s < first_stream + streams; s++) begin
      last_index[s] = from - 1;
    end
    for (int i = from; i < u_l2.req_data.size(); i++) begin
      stream = int'(pf_stream(u_l2.req_data[i]));
      if (last_index.exists(stream)) begin
        last_index[stream] = i;
      end
      foreach (last_index[s]) begin
        if (s != stream && requests_left(s, i) && i - last_index[s] > longest) begin
          longest = i - last_index[s];
        end
      end
    end
    note($sformatf("%s: at most %0d requests of others while a stream waited", what, longest));
    if (longest > 2 * (CONTEXTS - 1)) begin
      fail($sformatf("%s: a stream with requests left waited through %0d requests of others, limit %0d",
                     what, longest, 2 * (CONTEXTS - 1)));
    end
  endfunction

  // Whether the stream sends again after log index 'at'.
  function automatic bit requests_left(input int stream, input int at);
    for (int i = at + 1; i < u_l2.req_data.size(); i++) begin
      if (int'(pf_stream(u_l2.req_data[i])) == stream) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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
    drop_counters_expect("credits");
  endtask

  // ---------------------------------------------------------------------------------------
  // repeating pattern over interleaved streams

  // Round 0 records the streams. In rounds 1 to slow an L2 hit follows every demand record, so
  // replay gets DEGREE requests ahead; after that every record is a demand access.
  function automatic void queue_pattern(input int first_stream, input int streams, input int lines,
                                        input int salt, input int first_round, input int last_round,
                                        input int slow);
    for (int round = first_round; round <= last_round; round++) begin
      for (int i = 0; i < lines; i++) begin
        for (int s = 0; s < streams; s++) begin
          train_q.push_back(make_record(0, round == 0 ? MISS : DEMAND,
                                        pc_of(first_stream + s, first_stream + s),
                                        line_of(first_stream + s, i, salt)));
          if (round >= 1 && round <= slow) begin
            train_q.push_back(make_record(0, L2HIT, pc_of(127, 127), line_of(127, i * 8 + s, salt + round)));
          end
        end
      end
    end
  endfunction

  // Requests and demand misses over the records accept_cycle[first] to the last one.
  task automatic measure_window(input string what, input int first, output int requests, output int cycles,
                                output int misses);
    measure_span(what, first, accept_cycle.size() - 1, requests, cycles, misses);
  endtask

  // Requests and demand misses over the records accept_cycle[first] to accept_cycle[last].
  task automatic measure_span(input string what, input int first, input int last, output int requests,
                              output int cycles, output int misses);
    longint window_start;
    longint window_end;

    requests = 0;
    cycles = 0;
    misses = 0;
    if (accept_cycle.size() <= last || first > last) begin
      fail($sformatf("%s: records of the window missing", what));
      return;
    end
    window_start = accept_cycle[first];
    window_end = accept_cycle[last];
    cycles = int'(window_end - window_start) + 1;
    requests = requests_in(window_start, cycles);
    for (int i = first; i <= last; i++) begin
      if (!accept_data[i][1]) begin
        misses++;
      end
    end
    note($sformatf("%s: window of cycles %0d to %0d (%0.2f us): %0d requests in %0d cycles, %0d demand misses",
                   what, window_start, window_end, cycles * core_period / 1000.0, requests, cycles, misses));
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=workload: program phases at one record a cycle with chained replay and feedback, then
  // padded words that triggers hit

  // Six lanes play one record each per round. A lane runs its lead-in stream and then phases A
  // and B of 24 lines, alternating. Lane i has a lead-in of 7 + i lines, so it changes phase one
  // round after lane i - 1 and every stream notes its own lane's successor.
  localparam int LANES          = 6;
  localparam int LEAD_STREAM    = 40;
  localparam int A_STREAM       = 46;
  localparam int B_STREAM       = 52;
  localparam int PADDED_STREAM  = 60;
  localparam int PROBE_STREAM   = 66;
  localparam int FILLER_STREAM  = 127;
  localparam int PHASE_LINES    = 24;
  localparam int FEEDBACK_LINE  = 8;
  localparam int LONE_GAP       = 150;

  int workload_phases = 18;
  int workload_salt   = 3;

  // the pass being queued: records before each round, and feedback by record
  int          pass_round_start[$];
  int          feedback_offset[$];
  logic [47:0] feedback_data[$];

  function automatic int lead_lines(input int lane);
    return 7 + lane;
  endfunction

  function automatic void lane_record(input int lane, input int position, output int stream, output int index);
    int phase;
    if (position < lead_lines(lane)) begin
      stream = LEAD_STREAM + lane;
      index = position;
    end else begin
      phase = (position - lead_lines(lane)) / PHASE_LINES;
      stream = (phase % 2 == 0 ? A_STREAM : B_STREAM) + lane;
      index = (position - lead_lines(lane)) % PHASE_LINES;
    end
  endfunction

  // One pass over the lanes, a round at a time. In the replay pass the lead-in and the first
  // phase are followed record by record by an L2 hit, so replay gets DEGREE lines ahead, and every
  // hop into a phase stream is answered by one feedback record 8 lines into the phase. Every
  // fourth answer for a stream is unused, so its confidence goes no lower than 2.
  function automatic void queue_pass(input int phases, input bit replay);
    int length[LANES];
    int rounds;
    int queued;
    int stream;
    int index;
    int answers[int];
    int answered;

    rounds = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      length[lane] = lead_lines(lane) + phases * PHASE_LINES;
      rounds = length[lane] > rounds ? length[lane] : rounds;
    end
    pass_round_start.delete();
    feedback_offset.delete();
    feedback_data.delete();
    queued = 0;
    for (int round = 0; round < rounds; round++) begin
      pass_round_start.push_back(queued);
      for (int lane = 0; lane < LANES; lane++) begin
        if (round >= length[lane]) begin
          continue;
        end
        lane_record(lane, round, stream, index);
        train_q.push_back(make_record(0, replay ? DEMAND : MISS, pc_of(stream, stream),
                                      line_of(stream, index, workload_salt)));
        if (replay && round >= lead_lines(lane) && index == FEEDBACK_LINE) begin
          answered = answers.exists(stream) ? answers[stream] : 0;
          answers[stream] = answered + 1;
          feedback_offset.push_back(queued);
          feedback_data.push_back({line_of(stream, index, workload_salt), 7'(stream), 1'(answered % 4 != 3)});
        end
        queued++;
        if (replay && round < lead_lines(lane) + PHASE_LINES) begin
          train_q.push_back(make_record(0, L2HIT, pc_of(FILLER_STREAM, FILLER_STREAM),
                                        line_of(FILLER_STREAM, round * LANES + lane, workload_salt + 1)));
          queued++;
        end
      end
    end
    pass_round_start.push_back(queued);
  endfunction

  // Starts the queued records and feedback in the same cycle, so that feedback offset k meets
  // record k of the pass.
  task automatic start_pass();
    int last;
    @(posedge core_clk);
    #(core_period / 2.0);
    last = -1;
    foreach (feedback_offset[i]) begin
      fb_q.push_back({16'(feedback_offset[i] - last - 1), feedback_data[i]});
      last = feedback_offset[i];
    end
    core_wait(1);
  endtask

  // Requests for line 'line' in cycles after 'from' up to and including 'to'.
  function automatic int requests_for(input logic [39:0] line, input longint from, input longint to);
    int count;
    count = 0;
    for (int i = 0; i < u_l2.req_cycle.size(); i++) begin
      if (u_l2.req_cycle[i] > from && u_l2.req_cycle[i] <= to && pf_line(u_l2.req_data[i]) == line) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_workload();
    longint      offered_before;
    longint      accepted_before;
    int          pass_first;
    int          pass_records;
    int          window_first;
    int          window_last;
    int          requests;
    int          cycles;
    int          misses;
    int          lead_misses;
    int          stream;
    int          index;
    int          trigger_lines;
    int          padded_first;
    int          trigger_record[$];
    int          in_intervals;
    int          expected_learns;
    longint      interval_end;
    longint      padded_start;
    logic [39:0] line;
    logic [31:0] values[16];
    int          chained[4];

    offered_before = train_offered;
    chained = '{0, 0, 0, 0};
    accepted_before = train_accepted;

    // Training pass with replay off: lead-in, A, B and A again on every lane, so that the chain
    // table learns lead-in to A, A to B and B to A. The gap lets every stream flush.
    reg_write(REG_CTRL, 32'h2);
    queue_pass(3, 1'b0);
    train_drain(20000);
    core_wait(300);
    reg_write(REG_CTRL, 32'h3);

    // Replay pass. A miss on each lead-in's first line starts a context that replays the
    // lead-in, hops into A and then goes on from phase to phase. The window starts once every
    // lane has played a whole phase without L2 hits between its records, and ends before the
    // first lane runs out.
    pass_first = accept_cycle.size();
    queue_pass(workload_phases, 1'b1);
    pass_records = pass_round_start[pass_round_start.size() - 1];
    window_first = pass_first + pass_round_start[lead_lines(LANES - 1) + 2 * PHASE_LINES];
    window_last = pass_first + pass_round_start[lead_lines(0) + workload_phases * PHASE_LINES] - 1;
    start_pass();
    train_drain(pass_records * 2);
    while (fb_q.size() > 0) begin
      core_wait(1);
    end
    measure_span("workload", window_first, window_last, requests, cycles, misses);

    $display("FIGURE train_rate %0.4f", real'(train_accepted - accepted_before) / real'(train_offered - offered_before));
    $display("FIGURE prefetch_rate %0.4f", cycles > 0 ? real'(requests) / real'(cycles) : 0.0);
    if (train_accepted - accepted_before != train_offered - offered_before) begin
      fail($sformatf("%0d records offered, %0d accepted", train_offered - offered_before,
                     train_accepted - accepted_before));
    end
    if (requests != cycles) begin
      fail($sformatf("sustained replay sent %0d requests in %0d cycles", requests, cycles));
    end
    if (misses != 0) begin
      fail($sformatf("%0d demand records in the window were not prefetched", misses));
    end

    // How a request is tied to the trigger of the context that sent it: in the replay pass the
    // only demand misses are the six lead-in first lines (checked here), so the only contexts are
    // theirs. No stream learns a lead-in as its successor, so no context enters a lead-in but its
    // own (every pass starts them after all streams have flushed), and a request for a lead-in's
    // first line after its miss is one for its own trigger line.
    lead_misses = 0;
    trigger_lines = 0;
    for (int i = pass_first; i < pass_first + pass_records; i++) begin
      if (accept_data[i][1]) begin
        continue;
      end
      stream = int'(accept_data[i][8:2]);
      if (stream >= LEAD_STREAM && stream < LEAD_STREAM + LANES
          && accept_data[i][63:24] == line_of(stream, 0, workload_salt)) begin
        lead_misses++;
        trigger_lines += requests_for(accept_data[i][63:24], accept_cycle[i], core_cycle);
      end else begin
        fail($sformatf("replay pass: demand miss on line %h of stream %0d, not a lead-in trigger",
                       accept_data[i][63:24], stream));
      end
    end
    if (lead_misses != LANES) begin
      fail($sformatf("replay pass: %0d lead-in triggers, expected %0d", lead_misses, LANES));
    end
    note($sformatf("replay pass: %0d records, %0d feedback records, %0d requests for a lead-in trigger line",
                   pass_records, feedback_offset.size(), trigger_lines));

    // Padded words. Streams 60 to 62 go quiet with one line L in their partial word and write
    // {L, L, L}, stream 63 writes {A, L, L}, and stream 64 writes {L, L, L} and later completes
    // it to {L, M, N}. Every stream starts LONE_GAP cycles after the last record, so none learns
    // a successor.
    core_wait(300);
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < (s == 3 ? 5 : 4); i++) begin
        train_q.push_back(make_record(i == 0 ? LONE_GAP : 3, MISS, pc_of(PADDED_STREAM + s, PADDED_STREAM + s),
                                      line_of(PADDED_STREAM + s, i, workload_salt)));
      end
    end
    for (int i = 4; i < 6; i++) begin
      train_q.push_back(make_record(i == 4 ? LONE_GAP : 3, MISS, pc_of(PADDED_STREAM + 4, PADDED_STREAM + 4),
                                    line_of(PADDED_STREAM + 4, i, workload_salt)));
    end

    // Triggers, each alone: streams 60 to 62 and 64 miss on their own L, and a probe stream
    // misses on A, so that the miss appends nothing to stream 63's word.
    padded_first = accept_cycle.size() + train_q.size();
    for (int s = 0; s < 5; s++) begin
      trigger_record.push_back(padded_first + s);
      if (s == 3) begin
        train_q.push_back(make_record(LONE_GAP, MISS, pc_of(PROBE_STREAM, PROBE_STREAM),
                                      line_of(PADDED_STREAM + 3, 3, workload_salt)));
      end else begin
        train_q.push_back(make_record(LONE_GAP, MISS, pc_of(PADDED_STREAM + s, PADDED_STREAM + s),
                                      line_of(PADDED_STREAM + s, 3, workload_salt)));
      end
    end
    padded_start = core_cycle;
    train_drain(8000);

    core_wait(LONE_GAP);

    // Between a padded trigger and the next record no other context can send: the lanes' contexts
    // wait for confirmations that never come and the earlier padded contexts have ended. So every
    // request in that interval is the trigger's, and one for the miss's line is for its trigger line.
    in_intervals = 0;
    foreach (trigger_record[k]) begin
      interval_end = k + 1 < trigger_record.size() ? accept_cycle[trigger_record[k + 1]] : core_cycle;
      line = accept_data[trigger_record[k]][63:24];
      trigger_lines += requests_for(line, accept_cycle[trigger_record[k]], interval_end);
      for (int i = 0; i < u_l2.req_cycle.size(); i++) begin
        if (u_l2.req_cycle[i] > accept_cycle[trigger_record[k]] && u_l2.req_cycle[i] <= interval_end) begin
          in_intervals++;
        end
      end
    end
    if (requests_in(padded_start, int'(core_cycle - padded_start) + 1) != in_intervals) begin
      fail($sformatf("padded words: %0d requests, only %0d of them after a trigger",
                     requests_in(padded_start, int'(core_cycle - padded_start) + 1), in_intervals));
    end

    core_wait(200);
    bench_counters_expect("workload");
    drop_counters_expect("workload");

    // Learning: every lane learns lead-in to A, A to B and B to A in the training pass, lead-in
    // to A again and one transition per phase change in the replay pass.
    counters_read_all(values);
    expected_learns = LANES * (3 + 1 + workload_phases - 1);
    if (values[CNT_CHAIN_LEARNS] != expected_learns) begin
      fail($sformatf("workload: CHAIN_LEARNS %0d, expected %0d", values[CNT_CHAIN_LEARNS], expected_learns));
    end
    if (values[CNT_HOPS] < LANES * workload_phases) begin
      fail($sformatf("workload: %0d hops, at least %0d expected", values[CNT_HOPS], LANES * workload_phases));
    end
    $display("FIGURE chain_learns %0d", values[CNT_CHAIN_LEARNS]);
    $display("FIGURE hops %0d", values[CNT_HOPS]);
    $display("FIGURE lookup_drops %0d", values[CNT_LOOKUP_DROPS]);
    $display("FIGURE insert_drops %0d", values[CNT_INSERT_DROPS]);
    $display("FIGURE hist_drops %0d", values[CNT_HIST_DROPS]);
    $display("FIGURE chain_drops %0d", values[CNT_CHAIN_DROPS]);
    $display("FIGURE filter_drops %0d", values[CNT_FILTER_DROPS]);
    $display("FIGURE trigger_line_requests %0d", trigger_lines);
    foreach (u_l2.req_data[i]) begin
      if (u_l2.req_data[i][2]) begin
        chained[u_l2.req_data[i][1:0]]++;
      end
    end
    note($sformatf("workload: chained requests at confidence 0 to 3: %0d, %0d, %0d, %0d", chained[0], chained[1],
                   chained[2], chained[3]));
    note($sformatf("workload: %0d records, %0d requests, %0d contexts, feedback %0d used and %0d unused",
                   values[CNT_RECORDS], values[CNT_REQUESTS], values[CNT_CONTEXTS], values[CNT_FB_USED],
                   values[CNT_FB_UNUSED]));
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=registers: reset values, read and write, read-only, errors, wait states, counters

  logic [11:0] rw_addr[6]  = '{REG_CTRL, REG_DEGREE, REG_QUIET, REG_LEARN_WINDOW, REG_TIMEOUT, REG_CONF_MIN};
  logic [31:0] rw_reset[6] = '{32'h3, 32'h4, 32'd64, 32'd32, 32'd1024, 32'h1};
  logic [31:0] rw_mask[6]  = '{32'h3, 32'hf, 32'hffff, 32'hffff, 32'hffff, 32'h3};

  task automatic expect_reset_values(input string what);
    for (int i = 0; i < 6; i++) begin
      reg_expect(rw_addr[i], rw_reset[i], what);
    end
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_COUNTER_CLEAR, 32'h0, what);
  endtask

  task automatic expect_response(input string what, input int index, input int resp, input logic [31:0] data,
                                 input bit check_data);
    if (u_ahb.tr_resp[index] != resp) begin
      fail($sformatf("%s: transfer %0d to %h got response %0d, expected %0d", what, index,
                     u_ahb.tr_addr[index], u_ahb.tr_resp[index], resp));
    end else if (check_data && u_ahb.tr_rdata[index] !== data) begin
      fail($sformatf("%s: transfer %0d read %h from %h, expected %h", what, index, u_ahb.tr_rdata[index],
                     u_ahb.tr_addr[index], data));
    end
  endtask

  task automatic test_registers();
    logic [31:0] patterns[4];
    logic [31:0] data;
    logic [11:0] bad_offsets[10];
    logic [2:0]  bad_sizes[5];
    int          resp;
    int          waits_read;
    int          waits_write;
    longint      clear_start;
    longint      clear_end;
    int          after_start;
    int          after_end;
    int          from;

    patterns = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    bad_offsets = '{12'h020, 12'h024, 12'h030, 12'h03c, 12'h080, 12'h084, 12'h100, 12'h400, 12'h7c0, 12'hffc};
    bad_sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};

    // reset values
    expect_reset_values("reset value");
    for (int i = 0; i < 16; i++) begin
      counter_expect(i, 0, "reset value");
    end

    // read and write with the unused bits reading 0
    for (int i = 0; i < 6; i++) begin
      foreach (patterns[p]) begin
        reg_write(rw_addr[i], patterns[p]);
        reg_expect(rw_addr[i], patterns[p] & rw_mask[i], "read back");
      end
      reg_write(rw_addr[i], rw_reset[i]);
    end
    expect_reset_values("restored");

    // read-only registers ignore writes with OKAY
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_COUNT + 12'(4 * i), 32'h1234_5678);
      counter_expect(i, 0, "counter after a write");
    end
    reg_write(REG_COUNTER_CLEAR, 32'h0);
    reg_expect(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");

    // ERROR for offsets outside the map, sizes other than a word and misaligned addresses;
    // a refused write changes nothing
    u_ahb.clear();
    foreach (bad_offsets[i]) begin
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, bad_offsets[i], 3'b010, 32'h0);
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, bad_offsets[i], 3'b010, 32'h9);
    end
    u_ahb.run();
    for (int i = 0; i < u_ahb.count; i++) begin
      expect_response("offset outside the map", i, ERROR, 32'h0, 1'b0);
    end

    u_ahb.clear();
    foreach (bad_sizes[i]) begin
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE, bad_sizes[i], 32'h0);
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_DEGREE, bad_sizes[i], 32'h9);
    end
    u_ahb.run();
    for (int i = 0; i < u_ahb.count; i++) begin
      expect_response("size other than a word", i, ERROR, 32'h0, 1'b0);
    end

    u_ahb.clear();
    for (int i = 1; i < 4; i++) begin
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE + 12'(i), 3'b010, 32'h0);
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_DEGREE + 12'(i), 3'b010, 32'h9);
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUIET + 12'(i), 3'b010, 32'h9);
      u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID + 12'(i), 3'b010, 32'h0);
    end
    u_ahb.run();
    for (int i = 0; i < u_ahb.count; i++) begin
      expect_response("misaligned address", i, ERROR, 32'h0, 1'b0);
    end
    expect_reset_values("after refused writes");

    // wait states: every NONSEQ or SEQ waits from its first data-phase cycle, IDLE and BUSY
    // and transfers to another slave get a zero-wait OKAY
    u_ahb.clear();
    u_ahb.add(1'b1, HTRANS_IDLE, 1'b0, REG_ID, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_BUSY, 1'b0, REG_ID, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_SEQ, 1'b0, REG_ID, 3'b010, 32'h0);
    u_ahb.add(1'b0, HTRANS_NONSEQ, 1'b1, REG_DEGREE, 3'b010, 32'h9);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_LEARN_WINDOW, 3'b010, 32'd40);
    u_ahb.add(1'b1, HTRANS_IDLE, 1'b1, REG_DEGREE, 3'b010, 32'h9);
    u_ahb.add(1'b1, HTRANS_BUSY, 1'b1, REG_DEGREE, 3'b010, 32'h9);
    u_ahb.add(1'b0, HTRANS_IDLE, 1'b0, REG_DEGREE, 3'b010, 32'h0);
    u_ahb.run();
    for (int i = 0; i < u_ahb.count; i++) begin
      if (u_ahb.tr_sel[i] && u_ahb.tr_trans[i][1]) begin
        expect_response("NONSEQ or SEQ", i, OKAY, ID_VALUE, !u_ahb.tr_write[i]);
        if (u_ahb.tr_waits[i] == 0) begin
          fail($sformatf("transfer %0d to %h completed without a wait state", i, u_ahb.tr_addr[i]));
        end
      end else begin
        expect_response("IDLE, BUSY or not selected", i, OKAY, 32'h0, 1'b0);
        if (u_ahb.tr_waits[i] != 0) begin
          fail($sformatf("transfer %0d (htrans %b, hsel %b) took %0d wait states", i, u_ahb.tr_trans[i],
                         u_ahb.tr_sel[i], u_ahb.tr_waits[i]));
        end
      end
    end
    waits_read = u_ahb.tr_waits[1];
    waits_write = u_ahb.tr_waits[5];
    note($sformatf("wait states: %0d for a read, %0d for a write", waits_read, waits_write));
    reg_expect(REG_DEGREE, 32'h4, "writes that were not taken");
    reg_expect(REG_LEARN_WINDOW, 32'd40, "write between IDLE transfers");

    // back-to-back transfers, an ERROR among them
    u_ahb.clear();
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_DEGREE, 3'b010, 32'h7);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_QUIET, 3'b010, 32'd100);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_QUIET, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h020, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_CTRL, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_CONF_MIN, 3'b010, 32'h2);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_CONF_MIN, 3'b010, 32'h0);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, REG_TIMEOUT, 3'b001, 32'h5);
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_TIMEOUT, 3'b010, 32'h0);
    u_ahb.run();
    expect_response("back to back", 0, OKAY, 32'h0, 1'b0);
    expect_response("back to back", 1, OKAY, 32'h7, 1'b1);
    expect_response("back to back", 2, OKAY, 32'h0, 1'b0);
    expect_response("back to back", 3, OKAY, 32'd100, 1'b1);
    expect_response("back to back", 4, OKAY, ID_VALUE, 1'b1);
    expect_response("back to back", 5, ERROR, 32'h0, 1'b0);
    expect_response("back to back", 6, OKAY, 32'h3, 1'b1);
    expect_response("back to back", 7, OKAY, 32'h0, 1'b0);
    expect_response("back to back", 8, OKAY, 32'h2, 1'b1);
    expect_response("back to back", 9, ERROR, 32'h0, 1'b0);
    expect_response("back to back", 10, OKAY, 32'd1024, 1'b1);

    // a transfer offered while another slave holds HREADY low is not taken
    fabric_drive_point();
    u_ahb.other_slave_waits = 1'b1;
    u_ahb.drive_raw(1'b1, REG_DEGREE, 32'h9, 3);
    u_ahb.other_slave_waits = 1'b0;
    u_ahb.idle_cycles(2);
    reg_expect(REG_DEGREE, 32'h7, "write offered while HREADY was low");

    // counters that the bench can count: records that train, misses, feedback
    for (int i = 0; i < 9; i++) begin
      train_q.push_back(make_record(1, MISS, pc_of(80, 80), line_of(80, i, 7)));
    end
    for (int i = 0; i < 5; i++) begin
      train_q.push_back(make_record(0, L2HIT, pc_of(80, 80), line_of(80, 20 + i, 7)));
    end
    for (int i = 0; i < 4; i++) begin
      train_q.push_back(make_record(2, PFHIT, pc_of(81, 81), line_of(81, i, 7)));
    end
    for (int i = 0; i < 2; i++) begin
      train_q.push_back(make_record(0, 3'b001, pc_of(82, 82), line_of(82, i, 7)));
    end
    for (int i = 0; i < 5; i++) begin
      fb_q.push_back({16'd3, line_of(80, i, 7), 7'd80, i < 3 ? 1'b1 : 1'b0});
    end
    train_drain(200);
    core_wait(100);
    bench_counters_expect("counting");
    counter_expect(CNT_RECORDS, 15, "RECORDS of 9 misses, 4 prefetch hits and 2 misses with prefetch hit");
    counter_expect(CNT_MISSES, 11, "MISSES of 9 misses and 2 misses with prefetch hit");

    // COUNTER_CLEAR clears the counters named by its bits alone
    reg_write(REG_COUNTER_CLEAR, 32'h1 << CNT_RECORDS);
    records_trained = 0;
    bench_counters_expect("RECORDS cleared");
    reg_write(REG_COUNTER_CLEAR, (32'h1 << CNT_MISSES) | (32'h1 << CNT_FB_USED));
    records_missed = 0;
    fb_used_sent = 0;
    bench_counters_expect("MISSES and FB_USED cleared");
    reg_write(REG_COUNTER_CLEAR, 32'hffff_ffff);
    fb_unused_sent = 0;
    for (int i = 0; i < 16; i++) begin
      counter_expect(i, 0, "all cleared");
    end

    // A clear during a record every cycle: the counter holds exactly the records accepted after
    // the clear took effect, which lies between the start and the end of the write.
    for (int i = 0; i < 600; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(83 + i % 3, 83 + i % 3), line_of(83 + i % 3, i, 8)));
    end
    after_start = accept_cycle.size();
    core_wait(100);
    clear_start = core_cycle;
    reg_write(REG_COUNTER_CLEAR, 32'h1 << CNT_RECORDS);
    clear_end = core_cycle;
    train_drain(1000);
    core_wait(20);
    after_start = 0;
    after_end = 0;
    for (int i = 0; i < accept_cycle.size(); i++) begin
      if (accept_cycle[i] > clear_start) begin
        after_start++;
      end
      if (accept_cycle[i] > clear_end) begin
        after_end++;
      end
    end
    counter_read(CNT_RECORDS, data);
    note($sformatf("clear during records: RECORDS %0d, between %0d and %0d", data, after_end, after_start));
    if (data < after_end || data > after_start) begin
      fail($sformatf("RECORDS %0d after a clear during a record every cycle, expected %0d to %0d",
                     data, after_end, after_start));
    end
    records_trained = data;
    bench_counters_expect("after the clear");

    // History writes and inserts at a quiet flush. A quiet stream's partial word is padded
    // with its last line, written and inserted: a trigger on its first line offers the two pads,
    // and a trigger on the full word before it runs on into the padded word.
    reg_write(REG_DEGREE, 8);
    reg_write(REG_COUNTER_CLEAR, 32'hffff_ffff);
    records_trained = 0;
    records_missed = 0;
    fb_used_sent = 0;
    fb_unused_sent = 0;
    pf_total = 0;
    queue_stream(14, 4, 1, 100);
    queue_stream(15, 4, 1, 100);
    train_drain(300);
    core_wait(300);
    reg_write(REG_COUNTER_CLEAR, (32'h1 << CNT_HIST_WRITES) | (32'h1 << CNT_INSERTS));
    from = u_l2.req_data.size();
    queue_trigger(14, 3, 1, 0);
    train_drain(100);
    core_wait(200);
    padded_pads_expect(from);

    // That trigger repeats the stream's last line, so it is not appended and no word follows
    // at the next flush. The trigger of stream 15 is appended and flushed as one padded word.
    counter_expect(CNT_HIST_WRITES, 0, "miss on the last line after a flush");
    counter_expect(CNT_INSERTS, 0, "miss on the last line after a flush");
    from = u_l2.req_data.size();
    queue_trigger(15, 0, 1, 0);
    train_drain(100);
    core_wait(200);
    expect_stream_requests("replay into a padded word", from, 15, 1, 3, 1);
    counter_expect(CNT_HIST_WRITES, 1, "miss on another line after a flush");
    counter_expect(CNT_INSERTS, 1, "miss on another line after a flush");
    bench_counters_expect("after the flushes");

    learn_burst();
    lookup_burst();
    clear_one_at_a_time();
  endtask

  // The two pads of {L, L, L} after a trigger on L. Release 1.0 sends the first and the filter
  // drops the second, while a revision that drops a context's own trigger line drops both. The
  // vectors of each level fix which, so this check takes either.
  task automatic padded_pads_expect(input int from);
    logic [49:0] found[$];
    logic [31:0] drops;

    stream_requests(from, 14, found);
    counter_read(CNT_FILTER_DROPS, drops);
    if (found.size() > 1 || found.size() + drops != 2) begin
      fail($sformatf("trigger on a padded word: %0d requests and %0d filter drops, expected 2 offers in all",
                     found.size(), drops));
    end
    if (found.size() == 1 && (pf_line(found[0]) !== line_of(14, 3, 1) || found[0][2:0] !== 3'b000)) begin
      fail($sformatf("trigger on a padded word sent %s, expected line %h unchained", describe(found[0]),
                     line_of(14, 3, 1)));
    end
  endtask

  task automatic counters_read_all(output logic [31:0] values[16]);
    for (int i = 0; i < 16; i++) begin
      counter_read(i, values[i]);
    end
  endtask

  // Ten new streams one a cycle: each notes the next as its successor, and all go quiet
  // together, so nine learning requests leave one a cycle. With no context reading the chain
  // table the updates are written every 3 cycles, so the queue of 4 takes the first five, drops
  // two, takes one and drops the last.
  task automatic learn_burst();
    logic [31:0] values[16];

    core_wait(300);
    reg_write(REG_COUNTER_CLEAR, (32'h1 << CNT_CHAIN_LEARNS) | (32'h1 << CNT_CHAIN_DROPS));
    for (int s = 0; s < 10; s++) begin
      train_q.push_back(make_record(0, MISS, pc_of(60 + s, 60 + s), line_of(60 + s, 0, 13)));
    end
    train_drain(100);
    core_wait(400);
    counters_read_all(values);
    note($sformatf("learning burst of 9: CHAIN_LEARNS %0d, CHAIN_DROPS %0d", values[CNT_CHAIN_LEARNS],
                   values[CNT_CHAIN_DROPS]));
    if (values[CNT_CHAIN_LEARNS] + values[CNT_CHAIN_DROPS] != 9) begin
      fail($sformatf("learning burst of 9: %0d applied and %0d dropped", values[CNT_CHAIN_LEARNS],
                     values[CNT_CHAIN_DROPS]));
    end
    if (values[CNT_CHAIN_LEARNS] != 6 || values[CNT_CHAIN_DROPS] != 3) begin
      fail($sformatf("learning burst of 9 one a cycle: %0d applied, %0d dropped, expected 6 and 3",
                     values[CNT_CHAIN_LEARNS], values[CNT_CHAIN_DROPS]));
    end
  endtask

  // Sixty misses one a cycle need a lookup each and an insert every third, more than the index
  // takes, so the insert queue fills and inserts take lookups' cycles. Counting the first record
  // as cycle 0, the insert of word j is ready in cycle 3j + 2 and the lookups run in cycles 1 to
  // 60. Words 1 to 3 wait in the queue, words 4 to 19 each fill it and take a lookup, and word 20
  // comes after the last lookup, so exactly 16 lookups are dropped and no insert or word is.
  task automatic lookup_burst();
    logic [31:0] earlier[16];
    logic [31:0] later[16];

    counters_read_all(earlier);
    for (int i = 0; i < 60; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(70, 70), line_of(70, i, 14)));
    end
    train_drain(200);
    core_wait(300);
    counters_read_all(later);
    note($sformatf("60 misses a cycle: %0d lookups dropped, %0d inserts written, %0d dropped",
                   later[CNT_LOOKUP_DROPS] - earlier[CNT_LOOKUP_DROPS], later[CNT_INSERTS] - earlier[CNT_INSERTS],
                   later[CNT_INSERT_DROPS] - earlier[CNT_INSERT_DROPS]));
    if (later[CNT_LOOKUP_DROPS] - earlier[CNT_LOOKUP_DROPS] != 16) begin
      fail($sformatf("60 misses a cycle dropped %0d lookups, expected 16",
                     later[CNT_LOOKUP_DROPS] - earlier[CNT_LOOKUP_DROPS]));
    end
    if (later[CNT_INSERTS] - earlier[CNT_INSERTS] != 20 || later[CNT_INSERT_DROPS] != earlier[CNT_INSERT_DROPS]) begin
      fail($sformatf("60 misses a cycle: %0d inserts written and %0d dropped, expected 20 and 0",
                     later[CNT_INSERTS] - earlier[CNT_INSERTS], later[CNT_INSERT_DROPS] - earlier[CNT_INSERT_DROPS]));
    end
    if (later[CNT_HIST_WRITES] - earlier[CNT_HIST_WRITES] != 20 || later[CNT_HIST_DROPS] != earlier[CNT_HIST_DROPS]) begin
      fail($sformatf("60 misses a cycle: %0d history words written and %0d dropped, expected 20 and 0",
                     later[CNT_HIST_WRITES] - earlier[CNT_HIST_WRITES], later[CNT_HIST_DROPS] - earlier[CNT_HIST_DROPS]));
    end
  endtask

  // With the core idle, each COUNTER_CLEAR bit clears its own counter and no other.
  task automatic clear_one_at_a_time();
    logic [31:0] earlier[16];
    logic [31:0] later[16];
    int          from;

    // a replay and feedback, so that more counters are not zero
    queue_stream(71, 9, 15, 100);
    train_drain(200);
    core_wait(300);
    from = u_l2.req_data.size();
    queue_trigger(71, 0, 15, 0);
    fb_q.push_back({16'd0, line_of(71, 1, 15), 7'd71, 1'b1});
    fb_q.push_back({16'd0, line_of(71, 2, 15), 7'd71, 1'b0});
    train_drain(100);
    core_wait(300);
    expect_stream_requests("before the clears", from, 71, 1, 8, 15);

    counters_read_all(earlier);
    for (int i = 0; i < 16; i++) begin
      if (i != CNT_INSERT_DROPS && i != CNT_HIST_DROPS && i != CNT_HOPS && i != CNT_FILTER_DROPS && earlier[i] == 0) begin
        fail($sformatf("counter %0d %s is 0 before the clears", i, counter_name[i]));
      end
    end
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_COUNTER_CLEAR, 32'h1 << i);
      counters_read_all(later);
      for (int j = 0; j < 16; j++) begin
        if (j <= i && later[j] != 0) begin
          fail($sformatf("COUNTER_CLEAR bit %0d: counter %0d %s reads %0d, cleared before", i, j, counter_name[j],
                         later[j]));
        end else if (j > i && later[j] != earlier[j]) begin
          fail($sformatf("COUNTER_CLEAR bit %0d: counter %0d %s changed from %0d to %0d", i, j, counter_name[j],
                         earlier[j], later[j]));
        end
      end
    end
    records_trained = 0;
    records_missed = 0;
    fb_used_sent = 0;
    fb_unused_sent = 0;
    pf_total = 0;
    bench_counters_expect("after clearing one at a time");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=core_reset: core reset alone in mid-traffic

  // Reads a register over and over until stopped, keeping each access for judging.
  bit          ahb_loop_stop;
  int          ahb_loop_resp[$];
  logic [31:0] ahb_loop_data[$];
  realtime     ahb_loop_start[$];
  realtime     ahb_loop_end[$];
  logic        ahb_loop_write[$];

  task automatic ahb_loop(input logic [11:0] addr);
    logic write;
    ahb_loop_resp.delete();
    ahb_loop_data.delete();
    ahb_loop_start.delete();
    ahb_loop_end.delete();
    ahb_loop_write.delete();
    write = 1'b0;
    while (!ahb_loop_stop) begin
      u_ahb.clear();
      u_ahb.add(1'b1, HTRANS_NONSEQ, write, addr, 3'b010, 32'h0);
      u_ahb.run();
      ahb_loop_resp.push_back(u_ahb.tr_resp[0]);
      ahb_loop_data.push_back(u_ahb.tr_rdata[0]);
      ahb_loop_start.push_back(u_ahb.tr_start_time[0]);
      ahb_loop_end.push_back(u_ahb.tr_end_time[0]);
      ahb_loop_write.push_back(write);
      u_ahb.idle_cycles($urandom_range(1));
    end
  endtask

  task automatic judge_ahb_loop(input string what, input realtime fall_time, input realtime ready_time,
                                input logic [31:0] old_value, input logic [31:0] new_value);
    int errors_seen;
    errors_seen = 0;
    for (int i = 0; i < ahb_loop_resp.size(); i++) begin
      u_ahb.tr_resp[0] = ahb_loop_resp[i];
      u_ahb.tr_rdata[0] = ahb_loop_data[i];
      u_ahb.tr_start_time[0] = ahb_loop_start[i];
      u_ahb.tr_end_time[0] = ahb_loop_end[i];
      judge_core_reset_access($sformatf("%s, access %0d", what, i), 0, ahb_loop_write[i], fall_time, ready_time,
                              old_value, new_value);
      if (ahb_loop_resp[i] == ERROR) begin
        errors_seen++;
      end
    end
    note($sformatf("%s: %0d accesses across the reset, %0d answered ERROR", what, ahb_loop_resp.size(), errors_seen));
    if (errors_seen == 0) begin
      fail($sformatf("%s: no access was answered ERROR during the reset and sweep", what));
    end
  endtask

  // Credits and feedback sent while the core domain is in reset or sweeping, to be ignored.
  task automatic reset_noise(input int cycles);
    repeat (RESET_REACTION) begin
      core_drive_point();
    end
    for (int i = 0; i < cycles; i++) begin
      noise_credit = (i % 2 == 0);
      if (i % 3 == 0) begin
        fb_q.push_back({16'd0, line_of(51, i, 5), 7'd51, i[2]});
      end
      core_drive_point();
    end
    noise_credit = 1'b0;
  endtask

  task automatic test_core_reset();
    int          salt;
    int          from;

    salt = 5;
    reg_write(REG_DEGREE, 8);

    // stream 50 is trained one pass only, so its old words 2 to 7 keep lap 0 and its owner
    queue_stream(50, 24, salt, 4);
    queue_stream(51, 24, salt, 4);
    queue_stream(52, 24, salt, 4);
    train_drain(1000);
    core_wait(300);

    // traffic: streams 51 and 52 replay with demand records behind them, feedback, AHB reads
    queue_trigger(51, 0, salt, 0);
    queue_trigger(52, 0, salt, 0);
    for (int i = 1; i < 24; i++) begin
      train_q.push_back(make_record(1, DEMAND, pc_of(51, 51), line_of(51, i, salt)));
      train_q.push_back(make_record(1, DEMAND, pc_of(52, 52), line_of(52, i, salt)));
      fb_q.push_back({16'd3, line_of(51, i, salt), 7'd51, 1'b1});
    end
    from = u_l2.req_data.size();
    ahb_loop_stop = 1'b0;
    fork
      ahb_loop(REG_DEGREE);
      begin
        core_wait(40);
        if (requests_since(from) == 0) begin
          fail("no requests before the core reset");
        end

        // Records of stream 53 are offered in every cycle across the fall. Those of the first
        // two edges are taken, and the one of the third waits through the reset and sweep.
        train_q.delete();
        fb_q.delete();
        train_flush = 1'b1;
        offer_across_reset(53, 8, salt);
        u_l2.returning = 1'b0;
        fork
          core_reset(CORE_RESET_MIN);
          reset_noise(150);
          begin
            core_wait(RESET_REACTION + 1);
            train_q.delete();
          end
        join
        wait_train_ready(SWEEP_CYCLES * 2);
        note($sformatf("%0d requests and %0d records in the cycles before the internal reset acted",
                       window_requests, window_records));
        if (window_requests == 0) begin
          fail("no request left in the cycles before the internal reset acted, so none was judged there");
        end
        repeat (12) begin
          fabric_drive_point();
        end
        ahb_loop_stop = 1'b1;
      end
    join
    judge_ahb_loop("core reset", rst_fall_time, ready_rise_time, 32'h8, 32'h4);
    held_record_expect("core reset");

    // configuration and counters are back at their reset values, feedback was ignored
    expect_reset_values("after core reset");
    bench_counters_expect("after core reset");

    // Stream 50 again with two words, and stream 54 with four, far enough apart that no
    // chain is learned. The held record of stream 53 is more than LEARN_WINDOW cycles older.
    for (int i = 0; i < 6; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(50, 50), line_of(50, i, salt)));
    end
    queue_stream(54, 12, salt, 100);
    train_drain(200);
    core_wait(300);
    reg_write(REG_DEGREE, 8);

    // 13 requests wait, but with no credit returned only 8 may leave
    from = u_l2.req_data.size();
    queue_trigger(50, 0, salt, 0);
    queue_trigger(54, 0, salt, 0);
    train_drain(100);
    core_wait(300);
    if (requests_since(from) != CREDITS) begin
      fail($sformatf("after the core reset %0d requests left without a credit returned, expected %0d",
                     requests_since(from), CREDITS));
    end
    u_l2.returning = 1'b1;
    u_l2.release_held();
    core_wait(200);

    // the replay of stream 50 stops at the first word not written since the reset
    expect_stream_requests("stream 50 after core reset", from, 50, 1, 5, salt);
    expect_stream_requests("stream 54 after core reset", from, 54, 1, 8, salt);
    bench_counters_expect("core reset");
    drop_counters_expect("core reset");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=fabric_reset: fabric reset alone in mid-access, core traffic going on

  // Starts a write, resets the fabric domain a number of cycles after its address phase and
  // reads in the first cycle after the reset.
  task automatic fabric_reset_during_write(input logic [11:0] addr, input logic [31:0] value, input int delay,
                                           input logic [11:0] check_addr, input logic [31:0] check_value,
                                           output logic [31:0] read_back);
    logic [31:0] data;
    int          resp;

    fork
      begin
        u_ahb.clear();
        u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b1, addr, 3'b010, value);
        u_ahb.run();
      end
      begin
        fabric_drive_point();
        repeat (delay) begin
          fabric_drive_point();
        end
        fabric_reset(FABRIC_RESET_MIN);
      end
    join

    // first cycle after the internal reset has ended
    fabric_drive_point();
    u_ahb.read(check_addr, data, resp);
    if (resp != OKAY || data !== check_value) begin
      fail($sformatf("fabric reset %0d cycles into a write: first access read %h with response %0d, expected %h",
                     delay, data, resp, check_value));
    end
    reg_read(addr, read_back);
  endtask

  task automatic test_fabric_reset();
    int          window_first;
    int          requests;
    int          cycles;
    int          misses;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] quiet_value;
    bit          ahb_done;

    reg_write(REG_DEGREE, 6);
    reg_write(REG_QUIET, 32'd100);

    // core traffic: the workload pattern runs until the AHB part is over
    window_first = accept_cycle.size() + 4 * 24 * (2 + 2 * 2);
    queue_pattern(40, 4, 24, 6, 0, 5, 2);
    ahb_done = 1'b0;
    fork
      begin
        int round;
        round = 6;
        while (!ahb_done) begin
          if (train_q.size() < 200) begin
            queue_pattern(40, 4, 24, 6, round, round, 2);
            round++;
          end
          core_wait(20);
        end
      end
      begin
        core_wait(700);

        // a write cut by the reset may or may not be performed; other registers keep their values
        fabric_reset_during_write(REG_QUIET, 32'h55, 2, REG_DEGREE, 32'h6, quiet_value);
        if (quiet_value !== 32'd100 && quiet_value !== 32'h55) begin
          fail($sformatf("QUIET reads %h after a write cut by a fabric reset, expected 64 or 55", quiet_value));
        end
        reg_expect(REG_ID, ID_VALUE, "after fabric reset");

        // the reset in each cycle of a transfer
        previous = 32'd32;
        for (int delay = 0; delay < 16; delay++) begin
          fabric_reset_during_write(REG_LEARN_WINDOW, 32'h100 + delay, delay, REG_DEGREE, 32'h6, data);
          if (data !== previous && data !== 32'h100 + delay) begin
            fail($sformatf("LEARN_WINDOW reads %h after a write cut %0d cycles in, expected %h or %h",
                           data, delay, previous, 32'h100 + delay));
          end
          previous = data;
        end

        // No transfer is taken while the bridge is in reset. The address phase starts at the
        // third drive point, because one sampled by the first two edges after the pin falls is
        // taken before the internal reset acts, and its write can reach the registers.
        fork
          fabric_reset(FABRIC_RESET_MIN);
          begin
            repeat (2) begin
              fabric_drive_point();
            end
            u_ahb.drive_raw(1'b1, REG_DEGREE, 32'h3, FABRIC_RESET_MIN);
          end
        join
        u_ahb.idle_cycles(4);
        reg_expect(REG_DEGREE, 32'h6, "write offered during the fabric reset");
        reg_expect(REG_QUIET, quiet_value, "QUIET unchanged by later fabric resets");
        ahb_done = 1'b1;
      end
    join
    train_drain(2000);

    // the core side never noticed
    measure_window("core traffic during fabric resets", window_first, requests, cycles, misses);
    if (requests != cycles || misses != 0) begin
      fail($sformatf("core traffic during fabric resets: %0d requests in %0d cycles, %0d misses",
                     requests, cycles, misses));
    end
    core_wait(200);
    bench_counters_expect("fabric reset");
    drop_counters_expect("fabric reset");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=resets: the resets at their minimum length, alone and together, from random states
  // and across transfers

  // Random values on every input while random_inputs is set.
  task automatic input_noise();
    fork
      forever begin
        core_drive_point();
        if (random_inputs) begin
          train_valid = 1'($urandom);
          train_data = {$urandom, $urandom};
          fb_valid = 1'($urandom);
          fb_data = {16'($urandom), $urandom};

          // A stray credit would reach a live request port, so none is sent until the
          // internal core reset acts.
          noise_credit = (core_judged() && !reset_pending) || in_reset_window() ? 1'b0 : 1'($urandom);
        end
      end
      forever begin
        fabric_drive_point();
        if (random_ahb) begin
          u_ahb.hsel = 1'($urandom);
          u_ahb.htrans = 2'($urandom);
          u_ahb.haddr = 12'($urandom);
          u_ahb.hwrite = 1'($urandom);
          u_ahb.hsize = 3'($urandom);
          u_ahb.hwdata = $urandom;
        end
      end
    join_none
  endtask

  // After both resets: the first access is refused while the core sweeps, then everything is
  // at its reset value and a replay works.
  task automatic check_after_both(input string what, input int stream, input int salt);
    logic [31:0] data;
    int          resp;
    int          from;

    fabric_drive_point();
    u_ahb.read(REG_ID, data, resp);
    if (resp != ERROR) begin
      fail($sformatf("%s: access in the first cycle after the fabric reset, core sweeping, got %0d", what, resp));
    end
    wait_train_ready(SWEEP_CYCLES * 2);
    repeat (6) begin
      fabric_drive_point();
    end
    expect_reset_values(what);
    for (int i = 0; i < 16; i++) begin
      counter_expect(i, 0, what);
    end

    reg_write(REG_DEGREE, 8);
    for (int i = 0; i < 6; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(stream, stream), line_of(stream, i, salt)));
    end
    train_drain(100);
    core_wait(300);
    from = u_l2.req_data.size();
    queue_trigger(stream, 0, salt, 0);
    train_drain(100);
    core_wait(200);
    expect_stream_requests(what, from, stream, 1, 5, salt);
  endtask

  // Core reset alone, then one access whose first data-phase cycle ends at the given fabric
  // edge after the busy flag falls, the 259th core edge after the pin rises.
  task automatic sweep_end_access(input int edge_number, input int expected);
    longint flag_fall;
    longint decided;
    longint start;

    core_reset(CORE_RESET_MIN);
    flag_fall = to_ps($realtime) - to_ps(drive_skew) + (SWEEP_CYCLES + RESET_REACTION) * to_ps(core_period);
    decided = fabric_edge_after(flag_fall, edge_number);

    // The address phase is driven after the edge two fabric cycles ahead, so the run starts
    // half a cycle before that edge.
    start = decided - 2 * to_ps(fabric_period) - to_ps(fabric_period) / 2;
    #((start - to_ps($realtime)) / 1000.0);
    u_ahb.clear();
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE, 3'b010, 32'h0);
    u_ahb.run();
    wait_train_ready(SWEEP_CYCLES * 2);
    if (flag_fall != flag_fall_ps()) begin
      fail($sformatf("sweep end: core_rst_n rose at a core edge other than the one planned (%0d, %0d ps)",
                     flag_fall, flag_fall_ps()));
    end
    judge_core_reset_access($sformatf("sweep end, access decided %0d fabric edges after the busy flag falls", edge_number),
                            0, 1'b0, rst_fall_time, ready_rise_time, 32'h0, 32'h4);
    note($sformatf("sweep end: access decided at %0d ps, %0d fabric edges after the flag fell at %0d ps: response %0d",
                   to_ps(u_ahb.tr_start_time[0]) - to_ps(drive_skew) + 2 * to_ps(fabric_period), edge_number,
                   flag_fall, u_ahb.tr_resp[0]));
    if (u_ahb.tr_resp[0] != expected) begin
      fail($sformatf("sweep end: access decided %0d fabric edges after the busy flag fell got %0d, expected %0d",
                     edge_number, u_ahb.tr_resp[0], expected));
    end
    repeat (6) begin
      fabric_drive_point();
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          resp;
    int          swept_errors;

    // random port states while both resets are low from time 0, then their minimum lengths
    input_noise();
    players_hold = 1'b1;
    random_inputs = 1'b1;
    random_ahb = 1'b1;
    core_wait(6);
    both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
    u_check.fabric_armed = 1'b1;
    check_after_both("both resets from a random start", 92, 9);

    // stream 93 trained one pass before both resets in mid-traffic
    reg_write(REG_DEGREE, 8);
    queue_stream(93, 24, 9, 4);
    train_drain(200);
    core_wait(200);
    queue_pattern(40, 4, 24, 9, 0, 2, 2);
    ahb_loop_stop = 1'b0;
    fork
      ahb_loop(REG_DEGREE);
      begin
        core_wait(500);
        train_q.delete();
        train_flush = 1'b1;

        players_hold = 1'b1;
        random_inputs = 1'b1;
        both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
        ahb_loop_stop = 1'b1;
      end
    join
    check_after_both("both resets in mid-traffic", 93, 9);

    // the core reset alone in each core cycle of a transfer, reads and writes
    reg_write(REG_DEGREE, 7);
    swept_errors = 0;
    for (int step = 0; step < SWEPT_CYCLES * SWEPT_OFFSETS; step++) begin
      bit write;
      int delay;
      delay = step / SWEPT_OFFSETS;
      write = step[1];

      // Idle fabric cycles ahead of the access move its address phase against core_clk, so
      // the reset's fall takes every offset within a core cycle over the steps. Records are
      // offered in every cycle until the one that waits through the reset.
      u_ahb.idle_cycles(step % SWEPT_OFFSETS);
      offer_across_reset(95, 48, 10 + step % 8);
      fork
        begin
          u_ahb.clear();
          u_ahb.add(1'b1, HTRANS_NONSEQ, write, REG_DEGREE, 3'b010, 32'h7);
          u_ahb.run();
        end
        begin
          wait (u_ahb.busy);
          @(posedge fabric_clk);
          repeat (delay) begin
            @(posedge core_clk);
          end
          core_reset(CORE_RESET_MIN);
        end
      join
      train_q.delete();
      wait_train_ready(SWEEP_CYCLES * 2);
      held_record_expect($sformatf("core reset %0d cycles into a %s", delay, write ? "write" : "read"));
      judge_core_reset_access($sformatf("core reset %0d cycles into a %s", delay, write ? "write" : "read"),
                              0, write, rst_fall_time, ready_rise_time, 32'h7, 32'h4);
      if (u_ahb.tr_resp[0] == ERROR) begin
        swept_errors++;
      end
      note($sformatf("core reset %0d cycles into a %s, %0d ps after its address phase, taking %0d wait states: response %0d",
                     delay, write ? "write" : "read", to_ps(pin_fall_time) - to_ps(u_ahb.tr_start_time[0]) + to_ps(drive_skew),
                     u_ahb.tr_waits[0], u_ahb.tr_resp[0]));
      repeat (6) begin
        fabric_drive_point();
      end
      reg_expect(REG_DEGREE, 32'h4, $sformatf("DEGREE after a core reset %0d cycles into an access", delay));
      reg_write(REG_DEGREE, 7);
    end

    note($sformatf("core reset swept over %0d cycles of a transfer at %0d offsets: %0d answered ERROR", SWEPT_CYCLES,
                   SWEPT_OFFSETS, swept_errors));
    if (swept_errors == 0 || swept_errors == SWEPT_CYCLES * SWEPT_OFFSETS) begin
      fail("the core reset sweep did not cross the end of the transfer");
    end

    // both resets in each cycle of a transfer, records offered across them
    for (int delay = 0; delay < 12; delay++) begin
      offer_across_reset(96, 48, 10 + delay);
      fork
        begin
          u_ahb.clear();
          u_ahb.add(1'b1, HTRANS_NONSEQ, delay[0], REG_DEGREE, 3'b010, 32'h5);
          u_ahb.run();
        end
        begin
          wait (u_ahb.busy);
          repeat (delay) begin
            fabric_drive_point();
          end
          both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
        end
      join
      train_q.delete();
      fabric_drive_point();
      u_ahb.read(REG_DEGREE, data, resp);
      if (resp != ERROR) begin
        fail($sformatf("both resets %0d cycles into an access: next access got %0d during the sweep", delay, resp));
      end
      wait_train_ready(SWEEP_CYCLES * 2);
      held_record_expect($sformatf("both resets %0d cycles into an access", delay));
      repeat (6) begin
        fabric_drive_point();
      end
      reg_expect(REG_DEGREE, 32'h4, $sformatf("DEGREE after both resets %0d cycles into an access", delay));
      reg_write(REG_DEGREE, 7);
    end
    sweep_end_access(2, ERROR);
    sweep_end_access(3, OKAY);
    core_alone_from_random();
    fabric_alone_from_random();
    bench_counters_expect("resets");
  endtask

  // Random records, feedback and configuration writes, so that a reset meets the design in a
  // state of its own. Records are still queued when this returns.
  task automatic random_state(output logic [31:0] shadow[6]);
    int          stream;
    int          index;
    logic [31:0] data;

    for (int i = 0; i < 300 + $urandom_range(300); i++) begin
      stream = 60 + $urandom_range(7);
      index = $urandom_range(40);
      train_q.push_back(make_record($urandom_range(99) < 60 ? 0 : $urandom_range(3),
                                    $urandom_range(99) < 70 ? MISS : DEMAND, pc_of(stream, stream),
                                    line_of(stream, index, 12)));
      if ($urandom_range(99) < 10) begin
        fb_q.push_back({16'($urandom_range(20)), line_of(stream, index, 12), 7'(stream), 1'($urandom)});
      end
    end
    for (int i = 0; i < 6; i++) begin
      reg_read(rw_addr[i], shadow[i]);
    end
    for (int i = 1; i < 6; i++) begin
      data = (i == 4) ? 32'(20 + $urandom_range(2000)) : ($urandom & rw_mask[i]);
      reg_write(rw_addr[i], data);
      shadow[i] = data;
    end
    core_wait(100 + $urandom_range(400));
  endtask

  // Core reset alone at its minimum length, from a random state and with random core inputs
  // while it is low. An access starts in the first fabric cycle after the pin rises and another
  // in the first one after train_ready rises, and a record waits on the port for that cycle.
  task automatic core_alone_from_random();
    logic [31:0] shadow[6];
    logic [63:0] held_data;
    bit          found;

    random_state(shadow);
    players_hold = 1'b1;
    random_inputs = 1'b1;
    train_q.delete();
    fb_q.delete();
    train_flush = 1'b1;
    held_data = record_data(line_of(94, 0, 9), pc_of(94, 94), 1'b0, 1'b0);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        core_wait(RESET_REACTION + 1);
        train_q.push_back(make_record(0, MISS, pc_of(94, 94), line_of(94, 0, 9)));
      end
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        u_ahb.clear();
        u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE, 3'b010, 32'h0);
        u_ahb.run();
      end
    join
    wait_train_ready(SWEEP_CYCLES * 2);
    judge_core_reset_access("first access after a core reset from a random state", 0, 1'b0, rst_fall_time,
                            ready_rise_time, shadow[1], 32'h4);
    if (u_ahb.tr_resp[0] != ERROR) begin
      fail("core reset from a random state: access in the first fabric cycle after the reset not refused");
    end

    u_ahb.clear();
    u_ahb.add(1'b1, HTRANS_NONSEQ, 1'b0, REG_DEGREE, 3'b010, 32'h0);
    u_ahb.run();
    judge_core_reset_access("first access after the sweep from a random state", 0, 1'b0, rst_fall_time,
                            ready_rise_time, shadow[1], 32'h4);
    note($sformatf("core reset from a random state: access after the sweep answered %0d after %0d wait states",
                   u_ahb.tr_resp[0], u_ahb.tr_waits[0]));

    found = 1'b0;
    for (int i = 0; i < accept_data.size(); i++) begin
      if (accept_data[i] == held_data && accept_cycle[i] == ready_rise_cycle) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("core reset from a random state: held record not accepted in cycle %0d, when train_ready rose",
                     ready_rise_cycle));
    end
    repeat (6) begin
      fabric_drive_point();
    end
    expect_reset_values("after a core reset from a random state");
    bench_counters_expect("after a core reset from a random state");
  endtask

  // Fabric reset alone at its minimum length, from a random configuration with core traffic
  // going on. The bus is random in each of the 4 edges in which the bridge ignores it, and a
  // read starts in the first cycle in which the bridge can take it.
  task automatic fabric_alone_from_random();
    logic [31:0] shadow[6];
    logic [31:0] data;
    int          resp;
    int          forced;

    random_state(shadow);
    forced = $urandom_range(FABRIC_RESET_MIN - 1);
    fork
      fabric_reset(FABRIC_RESET_MIN);

      // The bus is random from the drive point ahead of the third edge after the fall, the
      // first that the internal reset holds off, to the one ahead of the second edge after
      // the rise, the last. A transfer sampled earlier or later would be taken. TIMEOUT never
      // holds 0, so a write to it shows in the register whatever data follows.
      begin
        repeat (3) begin
          fabric_drive_point();
        end
        for (int i = 0; i < FABRIC_RESET_MIN; i++) begin
          u_ahb.hsel = 1'($urandom);
          u_ahb.htrans = 2'($urandom);
          u_ahb.haddr = 12'($urandom);
          u_ahb.hwrite = 1'($urandom);
          u_ahb.hsize = 3'($urandom);
          u_ahb.hwdata = $urandom;
          if (i == forced) begin
            u_ahb.hsel = 1'b1;
            u_ahb.htrans = HTRANS_NONSEQ;
            u_ahb.haddr = REG_TIMEOUT;
            u_ahb.hwrite = 1'b1;
            u_ahb.hsize = 3'b010;
          end
          if (i == forced + 1) begin
            u_ahb.hwdata = shadow[4] ^ rw_mask[4];
          end
          if (i < FABRIC_RESET_MIN - 1) begin
            fabric_drive_point();
          end
        end
      end
    join
    u_ahb.read(REG_DEGREE, data, resp);
    if (resp != OKAY || data !== shadow[1]) begin
      fail($sformatf("fabric reset from a random state: first access read %h with response %0d, expected %h",
                     data, resp, shadow[1]));
    end
    for (int i = 0; i < 6; i++) begin
      reg_expect(rw_addr[i], shadow[i], "after a fabric reset from a random state");
    end
    train_drain(4000);
    core_wait(300);
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=random: random traffic, loose scoreboard

  task automatic test_random();
    int          pcs;
    int          stream_of[12];
    int          owner_of[12];
    int          length_of[12];
    int          position[12];
    int          current;
    int          roll;
    logic [2:0]  kind;
    logic [31:0] shadow[6];
    logic [31:0] data;
    int          resp;
    bit          traffic_done;

    void'($urandom(seed));
    note($sformatf("random seed %0d", seed));

    // twelve PCs over nine streams, so three take a stream over from another owner
    pcs = 12;
    for (int i = 0; i < pcs; i++) begin
      stream_of[i] = 100 + i % 9;
      owner_of[i] = 200 + i;
      length_of[i] = 4 + $urandom_range(26);
      position[i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      shadow[i] = rw_reset[i];
    end
    u_l2.latency = 1;
    u_l2.latency_max = 10;

    current = 0;
    for (int n = 0; n < 5000; n++) begin
      if ($urandom_range(99) < 20) begin
        current = $urandom_range(pcs - 1);
      end
      roll = $urandom_range(99);
      kind = roll < 70 ? DEMAND : roll < 85 ? MISS : roll < 95 ? L2HIT : roll < 98 ? PFHIT : 3'b001;
      if ($urandom_range(99) < 2) begin
        train_q.push_back(make_record($urandom_range(3), MISS, pc_of(stream_of[current], owner_of[current]),
                                      line_of(stream_of[current], 200 + $urandom_range(50), 11)));
      end else begin
        train_q.push_back(make_record($urandom_range(99) < 60 ? 0 : $urandom_range(3), kind,
                                      pc_of(stream_of[current], owner_of[current]),
                                      line_of(stream_of[current], position[current], 10 + owner_of[current] % 2)));
        position[current] = (position[current] + 1) % length_of[current];
      end
      if ($urandom_range(99) < 5) begin
        fb_q.push_back({16'($urandom_range(30)), line_of(100 + $urandom_range(8), $urandom_range(30), 10),
                        7'(100 + $urandom_range(8)), 1'($urandom)});
      end
    end

    traffic_done = 1'b0;
    fork
      begin
        train_drain(40000);
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        int choice;
        int index;
        choice = $urandom_range(9);
        index = $urandom_range(5);
        if (choice < 4) begin
          case (index)
            0: data = $urandom_range(99) < 80 ? 32'h3 : 32'($urandom_range(3));
            1: data = $urandom_range(15);
            2: data = 1 + $urandom_range(300);
            3: data = $urandom_range(100);
            4: data = 20 + $urandom_range(2000);
            default: data = $urandom_range(3);
          endcase
          data = data | ($urandom & ~rw_mask[index]);
          reg_write(rw_addr[index], data);
          shadow[index] = data & rw_mask[index];
        end else if (choice < 7) begin
          reg_expect(rw_addr[index], shadow[index], "random read back");
        end else if (choice < 8) begin
          reg_expect(REG_ID, ID_VALUE, "random ID");
        end else if (choice < 9) begin
          counter_read($urandom_range(15), data);
        end else begin
          u_ahb.read(12'h080 + 12'(4 * $urandom_range(15)), data, resp);
          if (resp != ERROR) begin
            fail("random access outside the map not answered ERROR");
          end
        end
        u_ahb.idle_cycles($urandom_range(20));
      end
    join
    core_wait(2000);
    note($sformatf("%0d records accepted, %0d trained, %0d requests, most outstanding %0d",
                   train_accepted, records_trained, pf_total, u_l2.max_outstanding));
    if (pf_total == 0) begin
      fail("random traffic made no request");
    end
    bench_counters_expect("random");
    drop_counters_expect("random");
  endtask

  // ---------------------------------------------------------------------------------------
  // +test=vectors: every case of the reference model

  // +cases=DIR and +cases_list=FILE select another set of vectors, such as a revision's
  string cases_dir = "tests/cases";
  string cases_list = "tb/cases.list";

  task automatic play_case(input string name, output bit passed);
    int          stim;
    int          expect_file;
    string       text;
    int          gap;
    string       kind;
    logic [63:0] value;
    logic [31:0] value2;
    int          fields;
    longint      cycle_now;
    longint      last_train;
    longint      last_fb;
    logic [49:0] expected[$];
    int          counter_index[$];
    longint      counter_value[$];
    bit          order_free;
    int          from;
    int          count_before;
    int          errors_before;
    longint      case_start;
    logic [31:0] data;
    record_t     case_records[$];
    feedback_t   case_feedback[$];

    passed = 1'b0;
    errors_before = errors;
    stim = $fopen({cases_dir, "/", name, ".stim"}, "r");
    expect_file = $fopen({cases_dir, "/", name, ".exp"}, "r");
    if (stim == 0 || expect_file == 0) begin
      fail($sformatf("case %s: cannot open its .stim or .exp", name));
      return;
    end

    // fresh core domain for every case
    core_reset(CORE_RESET_MIN);
    wait_train_ready(SWEEP_CYCLES * 2);
    repeat (6) begin
      fabric_drive_point();
    end

    // register writes first, then the timeline of records and feedback
    cycle_now = 0;
    last_train = 0;
    last_fb = 0;
    while (!$feof(stim)) begin
      text = "";
      void'($fgets(text, stim));
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
        continue;
      end
      fields = $sscanf(text, "%d %s", gap, kind);
      if (fields != 2) begin
        fail($sformatf("case %s: unreadable line: %s", name, text));
        continue;
      end
      if (kind == "W") begin
        fields = $sscanf(text, "%d %s %h %h", gap, kind, value, value2);
        if (fields != 4) begin
          fail($sformatf("case %s: unreadable write: %s", name, text));
          continue;
        end
        reg_write(value[11:0], value2);
      end else if (kind == "T" && $sscanf(text, "%d %s %h", gap, kind, value) == 3) begin
        cycle_now += gap + 1;
        case_records.push_back(make_record(int'(cycle_now - last_train - 1), {1'b0, value[1:0]}, value[23:2],
                                           value[63:24]));
        last_train = cycle_now;
      end else if (kind == "F" && $sscanf(text, "%d %s %h", gap, kind, value) == 3) begin
        cycle_now += gap + 1;
        case_feedback.push_back({16'(cycle_now - last_fb - 1), value[47:0]});
        last_fb = cycle_now;
      end else begin
        fail($sformatf("case %s: unreadable event: %s", name, text));
      end
    end
    $fclose(stim);

    order_free = 1'b0;
    while (!$feof(expect_file)) begin
      text = "";
      void'($fgets(text, expect_file));
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
        continue;
      end
      if (text.substr(0, 9) == "ORDER FREE") begin
        order_free = 1'b1;
      end else if (text[0] == "P") begin
        void'($sscanf(text, "P %h", value));
        expected.push_back(value[49:0]);
      end else if (text[0] == "C") begin
        void'($sscanf(text, "C %d %d", gap, value));
        counter_index.push_back(gap);
        counter_value.push_back(longint'(value));
      end else begin
        fail($sformatf("case %s: unreadable expectation: %s", name, text));
      end
    end
    $fclose(expect_file);

    // Both queues are filled in mid-cycle, so the players pick them up at the same drive point
    // and the timeline holds between them.
    from = u_l2.req_data.size();
    count_before = accept_cycle.size();
    @(posedge core_clk);
    #(core_period / 2.0);
    case_start = core_cycle;
    foreach (case_records[i]) begin
      train_q.push_back(case_records[i]);
    end
    foreach (case_feedback[i]) begin
      fb_q.push_back(case_feedback[i]);
    end
    core_wait(4);
    train_drain(int'(cycle_now) + 1000);
    while (fb_q.size() > 0) begin
      core_wait(1);
    end
    core_wait(2000);

    // requests in order, or as a multiset
    if (requests_since(from) != expected.size()) begin
      fail($sformatf("case %s: %0d requests, expected %0d", name, requests_since(from), expected.size()));
    end
    if (!order_free) begin
      for (int i = 0; i < expected.size() && from + i < u_l2.req_data.size(); i++) begin
        if (u_l2.req_data[from + i] !== expected[i]) begin
          fail($sformatf("case %s: request %0d in cycle %0d of the case is %s, expected %s", name, i,
                         u_l2.req_cycle[from + i] - case_start, describe(u_l2.req_data[from + i]),
                         describe(expected[i])));
          break;
        end
      end
    end else begin
      for (int i = from; i < u_l2.req_data.size(); i++) begin
        int position;
        position = -1;
        foreach (expected[j]) begin
          if (expected[j] === u_l2.req_data[i]) begin
            position = j;
            break;
          end
        end
        if (position < 0) begin
          fail($sformatf("case %s: request %s in cycle %0d of the case is not expected", name,
                         describe(u_l2.req_data[i]), u_l2.req_cycle[i] - case_start));
        end else begin
          expected.delete(position);
        end
      end
      foreach (expected[j]) begin
        fail($sformatf("case %s: expected request %s never sent", name, describe(expected[j])));
      end
    end

    for (int i = 0; i < counter_index.size(); i++) begin
      counter_read(counter_index[i], data);
      if (data !== 32'(counter_value[i])) begin
        fail($sformatf("case %s: counter %0d %s reads %0d, expected %0d", name, counter_index[i],
                       counter_name[counter_index[i] % 16], data, counter_value[i]));
      end
    end
    passed = (errors == errors_before);
  endtask

  task automatic test_vectors();
    int    list;
    string text;
    string name;
    string names[$];
    bit    passed;
    int    failed;

    list = $fopen(cases_list, "r");
    if (list == 0) begin
      fail($sformatf("cannot open %s", cases_list));
      return;
    end
    while (!$feof(list)) begin
      text = "";
      void'($fgets(text, list));
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
        continue;
      end
      void'($sscanf(text, "%s", name));
      names.push_back(name);
    end
    $fclose(list);
    if (names.size() == 0) begin
      fail("no cases listed");
    end

    // each case's own lines spread the filter far from the next case's, but the reset empties it
    scoreboard_on = 1'b1;
    failed = 0;
    foreach (names[i]) begin
      play_case(names[i], passed);
      $display("CASE %s %s", names[i], passed ? "pass" : "FAIL");
      if (!passed) begin
        failed++;
      end
    end
    note($sformatf("%0d cases, %0d failed", names.size(), failed));
  endtask

  // ---------------------------------------------------------------------------------------
  // run selection

  longint watchdog_ns;

  initial begin
    longint phase_ps;
    longint half_period_ps;
    real phase;

    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("cases_list=%s", cases_list));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", core_period));

    // fabric phase and random numbers from the seed
    void'($value$plusargs("seed=%d", seed));
    if (seed < 0) begin
      fail($sformatf("seed %0d is negative", seed));
    end
    phase_ps = PHASE_STEP_PS * ((longint'(seed) * PHASE_SCRAMBLE) % PHASE_STEPS);

    // A named phase is taken to the nearest step, to keep the edges on even picoseconds.
    if ($value$plusargs("fabric_phase_ns=%f", phase)) begin
      phase_ps = PHASE_STEP_PS * longint'($floor(phase * 1000.0 / PHASE_STEP_PS + 0.5));
      phase_ps = ((phase_ps % (PHASE_STEP_PS * PHASE_STEPS)) + PHASE_STEP_PS * PHASE_STEPS)
                 % (PHASE_STEP_PS * PHASE_STEPS);
    end
    fabric_phase = phase_ps / 1000.0;
    void'($urandom(seed));

    half_period_ps = longint'(core_period * 500.0);
    if (half_period_ps % PHASE_STEP_PS != 0 || half_period_ps * 2.0 / 1000.0 != core_period) begin
      fail($sformatf("core_clk period %0.4f ns is not a whole number of %0d ps half periods", core_period,
                     PHASE_STEP_PS));
    end

    u_l2.drive_delay = drive_skew;
    u_l2.sample_delay = core_period - drive_skew - sample_skew;
    u_ahb.drive_delay = drive_skew;
    u_ahb.sample_delay = fabric_period - drive_skew - sample_skew;
    u_check.core_sample_delay = core_period - sample_skew;
    u_check.fabric_sample_delay = fabric_period - sample_skew;

    // The resets run starts out of reset, from whatever state the design powers up in. The
    // other runs hold core_rst_n low from time 0, so the first edge samples it.
    if (test_name == "resets") begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end else begin
      core_reset_falls(1);
    end

    $display("INFO: test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns with phase %0.3f ns",
             test_name, seed, core_period, fabric_period, fabric_phase);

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
      "workload":     test_workload();
      "latency":      test_latency();
      "credits":      test_credits();
      "vectors":      test_vectors();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets":       test_resets();
      "registers":    test_registers();
      "random":       test_random();
      "drops":        test_drops();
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

  `include "tpf_drop_tests.svh"

endmodule
