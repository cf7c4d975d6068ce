// Chain table load probe: dropped work, update waits and read-port use, bound into the top
module chain_load_probe
  import tpf_pkg::*;
(
  input logic                         clk,
  input logic                         rst,
  input logic [EVENTS-1:0][31:0]      counts,
  input logic [EVENTS-1:0]            events,
  input logic [EVENTS-1:0]            clear,
  input logic                         busy,
  input logic                         grant,
  input logic                         learn_valid,
  input logic                         learn_push,
  input logic                         learn_drop,
  input logic                         learn_pop,
  input logic                         learn_ready,
  input logic                         hop_found,
  input logic                         conf_push,
  input logic                         conf_drop,
  input logic                         conf_pop,
  input logic                         conf_ready,
  input logic                         ram_write,
  input logic                         updater_idle,
  input logic                         updater_writing
);

  string counter_name[EVENTS] = '{"RECORDS", "MISSES", "LOOKUP_HITS", "LOOKUP_DROPS", "INSERTS", "INSERT_DROPS",
                                  "HIST_WRITES", "HIST_DROPS", "CHAIN_LEARNS", "CHAIN_DROPS", "HOPS", "REQUESTS",
                                  "FILTER_DROPS", "FB_USED", "FB_UNUSED", "CONTEXTS"};

  // bound on the wait from request to write, in core_clk cycles, unchecked if negative
  int wait_limit = -1;
  bit drops_allowed = 1'b1;
  string test_name = "";

  initial begin
    void'($value$plusargs("chain_wait_limit=%d", wait_limit));
    if ($test$plusargs("chain_no_drops")) begin
      drops_allowed = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
  end

  // tallies since the last core reset
  longint cycle;
  longint learn_requests;
  longint learn_pushed;
  longint learn_dropped;
  longint learn_written;
  longint conf_requests;
  longint conf_dropped;
  longint conf_written;
  longint conf_skipped;
  longint grant_cycles;
  longint blocked_cycles;
  longint learn_wait_max;
  longint learn_wait_sum;
  longint conf_wait_max;
  longint learn_first;
  longint learn_last;
  longint learn_queue_max;
  longint conf_queue_max;
  longint event_first[EVENTS];
  longint event_last[EVENTS];
  longint counted_drops;
  realtime reset_end;
  longint counted_learns;
  longint clears;
  longint learn_wait_held;
  longint conf_wait_held;
  longint learn_pushed_at[$];
  longint conf_pushed_at[$];
  longint learn_held_at[$];
  longint conf_held_at[$];
  longint learn_seen_at[$];
  longint blocked_at[$];

  task automatic clear_tallies();
    cycle = 0;
    learn_requests = 0;
    learn_pushed = 0;
    learn_dropped = 0;
    learn_written = 0;
    conf_requests = 0;
    conf_dropped = 0;
    conf_written = 0;
    conf_skipped = 0;
    grant_cycles = 0;
    blocked_cycles = 0;
    learn_wait_max = -1;
    learn_wait_sum = 0;
    conf_wait_max = -1;
    learn_first = -1;
    learn_last = -1;
    learn_queue_max = 0;
    conf_queue_max = 0;
    for (int i = 0; i < EVENTS; i++) begin
      event_first[i] = -1;
      event_last[i] = -1;
    end
    counted_drops = 0;
    counted_learns = 0;
    clears = 0;
    learn_wait_held = 0;
    conf_wait_held = 0;
    learn_pushed_at.delete();
    conf_pushed_at.delete();
    learn_held_at.delete();
    conf_held_at.delete();
    learn_seen_at.delete();
    blocked_at.delete();
  endtask

  // One line for each drop: requests and held-back cycles in the 12 cycles up to it, which
  // tell a burst of requests from reads that starve the updater.
  function automatic void report_drop(input string what);
    int arrivals;
    int held;

    arrivals = 0;
    held = 0;
    foreach (learn_seen_at[i]) begin
      if (learn_seen_at[i] > cycle - 12) begin
        arrivals++;
      end
    end
    foreach (blocked_at[i]) begin
      if (blocked_at[i] > cycle - 12) begin
        held++;
      end
    end
    $display("CHAIN_LOAD %s %s dropped in cycle %0d: %0d learning requests and %0d held-back cycles in the last 12",
             test_name, what, cycle, arrivals, held);
  endfunction

  initial begin
    clear_tallies();
  end

  // Signals are sampled before the edge, so a push and a pop of one cycle are both seen.
  always @(posedge clk) begin
    longint waited;
    longint held;

    if (rst) begin
      clear_tallies();
      reset_end = $realtime;
    end else begin
      cycle++;
      if (grant) begin
        grant_cycles++;
      end
      if (grant && (updater_idle && (learn_ready || conf_ready) || updater_writing)) begin
        blocked_cycles++;
        blocked_at.push_back(cycle);
        if (blocked_at.size() > 12) begin
          void'(blocked_at.pop_front());
        end
      end
      for (int i = 0; i < EVENTS; i++) begin
        if (events[i]) begin
          if (event_first[i] < 0) begin
            event_first[i] = cycle;
          end
          event_last[i] = cycle;
        end
      end
      if (events[EV_CHAIN_DROPS]) begin
        counted_drops++;
      end
      if (events[EV_CHAIN_LEARNS]) begin
        counted_learns++;
      end
      if (clear != '0) begin
        clears++;
      end

      // learning requests
      if (learn_valid && !busy) begin
        learn_requests++;
        if (learn_first < 0) begin
          learn_first = cycle;
        end
        learn_last = cycle;
        learn_seen_at.push_back(cycle);
        if (learn_seen_at.size() > 12) begin
          void'(learn_seen_at.pop_front());
        end
      end
      if (learn_drop) begin
        learn_dropped++;
        report_drop("learning request");
      end
      if (learn_pop) begin
        waited = cycle - learn_pushed_at.pop_front();
        held = blocked_cycles - learn_held_at.pop_front();
        learn_written++;
        learn_wait_sum += waited;
        if (waited > learn_wait_max) begin
          learn_wait_max = waited;
          learn_wait_held = held;
        end
      end
      if (learn_push) begin
        learn_pushed++;
        learn_pushed_at.push_back(cycle);
        learn_held_at.push_back(blocked_cycles);
      end
      if (learn_pushed_at.size() > learn_queue_max) begin
        learn_queue_max = learn_pushed_at.size();
      end

      // confidence updates
      if (hop_found) begin
        conf_requests++;
      end
      if (conf_drop) begin
        conf_dropped++;
        report_drop("confidence update");
      end
      if (conf_pop) begin
        waited = cycle - conf_pushed_at.pop_front();
        held = blocked_cycles - conf_held_at.pop_front();
        if (ram_write) begin
          conf_written++;
          if (waited > conf_wait_max) begin
            conf_wait_max = waited;
            conf_wait_held = held;
          end
        end else begin
          conf_skipped++;
        end
      end
      if (conf_push) begin
        conf_pushed_at.push_back(cycle);
        conf_held_at.push_back(blocked_cycles);
      end
      if (conf_pushed_at.size() > conf_queue_max) begin
        conf_queue_max = conf_pushed_at.size();
      end
    end
  end

  function automatic string wait_text(input longint value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  final begin
    longint longest;
    int     faults;

    faults = 0;
    longest = learn_wait_max > conf_wait_max ? learn_wait_max : conf_wait_max;

    for (int i = 0; i < EVENTS; i++) begin
      if (event_first[i] < 0) begin
        $display("CHAIN_LOAD %s counter %0d %s %0d", test_name, i, counter_name[i], counts[i]);
      end else begin
        $display("CHAIN_LOAD %s counter %0d %s %0d, events from cycle %0d to %0d", test_name, i, counter_name[i],
                 counts[i], event_first[i], event_last[i]);
      end
    end
    $display("CHAIN_LOAD %s cycles counted from the end of the last core reset, at %0t", test_name, reset_end);
    $display("CHAIN_LOAD %s cycles %0d, chain reads granted in %0d, updates held back by a read in %0d",
             test_name, cycle, grant_cycles, blocked_cycles);
    $display("CHAIN_LOAD %s learning: %0d requests, %0d queued, %0d written, %0d dropped, deepest queue %0d",
             test_name, learn_requests, learn_pushed, learn_written, learn_dropped, learn_queue_max);
    if (learn_first >= 0) begin
      $display("CHAIN_LOAD %s learning requests from cycle %0d to %0d, mean wait %0.2f", test_name, learn_first,
               learn_last, learn_written > 0 ? real'(learn_wait_sum) / real'(learn_written) : 0.0);
    end
    $display("CHAIN_LOAD %s confidence: %0d requests, %0d written, %0d not applicable, %0d dropped, deepest queue %0d",
             test_name, conf_requests, conf_written, conf_skipped, conf_dropped, conf_queue_max);
    $display("CHAIN_LOAD %s longest wait from request to write: learning %s, confidence %s cycles",
             test_name, wait_text(learn_wait_max), wait_text(conf_wait_max));
    $display("CHAIN_LOAD %s held back by reads in those waits: learning %0d, confidence %0d cycles", test_name,
             learn_wait_held, conf_wait_held);

    // The register block must count what the probe saw, and a drop's event can come one
    // cycle late, so a run must end idle.
    if (clears != 0) begin
      $display("CHAIN_LOAD %s counters cleared in %0d cycles, so they read less than the events below", test_name,
               clears);
    end
    $display("CHAIN_LOAD %s events since reset: CHAIN_LEARNS %0d, CHAIN_DROPS %0d", test_name, counted_learns,
             counted_drops);
    if (counted_drops != learn_dropped + conf_dropped) begin
      $display("CHAIN_LOAD FAIL %s %0d CHAIN_DROPS events, the probe saw %0d drops", test_name, counted_drops,
               learn_dropped + conf_dropped);
      faults++;
    end
    if (counted_learns != learn_written) begin
      $display("CHAIN_LOAD FAIL %s %0d CHAIN_LEARNS events, the probe saw %0d writes", test_name, counted_learns,
               learn_written);
      faults++;
    end
    if (learn_pushed_at.size() != 0 || conf_pushed_at.size() != 0) begin
      $display("CHAIN_LOAD FAIL %s %0d learning and %0d confidence updates still queued at the end", test_name,
               learn_pushed_at.size(), conf_pushed_at.size());
      faults++;
    end
    if (!drops_allowed && learn_dropped + conf_dropped != 0) begin
      $display("CHAIN_LOAD FAIL %s %0d learning and %0d confidence updates dropped", test_name, learn_dropped,
               conf_dropped);
      faults++;
    end
    if (wait_limit >= 0 && longest > wait_limit) begin
      $display("CHAIN_LOAD FAIL %s a chain update waited %0d cycles, bound %0d", test_name, longest, wait_limit);
      faults++;
    end
    if (faults == 0) begin
      $display("CHAIN_LOAD PASS %s", test_name);
    end
  end

endmodule
