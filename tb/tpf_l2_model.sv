// L2 request queue model: logs every request and returns its credit a fixed number of cycles later
`timescale 1ns/1ps
module tpf_l2_model (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        pf_valid,
  input  logic [49:0] pf_data,
  output logic        pf_credit
);

  localparam int CREDITS = 8;

  // timing, set by the bench
  real drive_delay  = 0.1;
  real sample_delay = 1.0;

  // return policy
  int latency     = 6;
  int latency_max = 6;
  bit returning   = 1'b1;

  // first cycle in which pf_valid is defined, set by the bench when core_rst_n first falls
  longint judge_from = -1;

  // queue state as the L2 sees it
  int     outstanding;
  int     held;
  longint due[$];
  int     noise_pulses;
  bit     returned_now;
  bit     returned_before;
  longint sent;
  longint returned;
  int     max_outstanding;

  // request log since the last clear
  longint      req_cycle[$];
  logic [49:0] req_data[$];

  // errors
  int    errors;
  string first_error;

  initial begin
    pf_credit = 1'b0;
    outstanding = 0;
    held = 0;
    noise_pulses = 0;
    sent = 0;
    returned = 0;
    max_outstanding = 0;
    returned_now = 1'b0;
    returned_before = 1'b0;
    errors = 0;
    first_error = "";
  end

  function automatic void report(input string message);
    if (errors < 10) begin
      $display("FAIL: cycle %0d: l2: %s", cycle, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic void clear_log();
    req_cycle.delete();
    req_data.delete();
  endfunction

  // Credits held back are returned one a cycle from the next cycle on.
  function automatic void release_held();
    longint next_cycle;
    next_cycle = cycle + 1;
    if (due.size() > 0 && due[due.size() - 1] >= next_cycle) begin
      next_cycle = due[due.size() - 1] + 1;
    end
    while (held > 0) begin
      due.push_back(next_cycle);
      next_cycle++;
      held--;
    end
  endfunction

  // One credit a cycle at most, so a return that collides moves to the next free cycle.
  function automatic void schedule(input longint at);
    if (due.size() > 0 && due[due.size() - 1] >= at) begin
      at = due[due.size() - 1] + 1;
    end
    due.push_back(at);
  endfunction

  // A credit returned in cycle c serves a request in cycle c + 2 at the earliest.
  always @(posedge clk) begin
    #(drive_delay);
    pf_credit = 1'b0;
    returned_before = returned_now;
    returned_now = 1'b0;
    if (noise_pulses > 0) begin
      pf_credit = 1'b1;
      noise_pulses--;
    end else if (due.size() > 0 && due[0] <= cycle) begin
      pf_credit = 1'b1;
      void'(due.pop_front());
      outstanding--;
      returned++;
      returned_now = 1'b1;
    end

    #(sample_delay);

    // Requests still leave in the cycles before the internal reset acts, so they are logged
    // and held to the credits before the queue, which shares core_rst_n, is cleared.
    if (pf_valid === 1'b1 && judge_from >= 0 && cycle >= judge_from) begin
      if (outstanding + int'(returned_now) + int'(returned_before) >= CREDITS) begin
        report($sformatf("request %h sent without a credit in hand (%0d outstanding, %0d returned in the last two cycles)",
                         pf_data, outstanding, int'(returned_now) + int'(returned_before)));
      end
      outstanding++;
      sent++;
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
      req_cycle.push_back(cycle);
      req_data.push_back(pf_data);
      if (returning) begin
        schedule(cycle + latency + ((latency_max > latency) ? $urandom_range(latency_max - latency) : 0));
      end else begin
        held++;
      end
    end
    if (!rst_n) begin
      due.delete();
      outstanding = 0;
      held = 0;
      returned_now = 1'b0;
    end
  end

endmodule
