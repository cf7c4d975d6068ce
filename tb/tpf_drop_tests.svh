// +test=drops: dropped work at the exact counts of the interface, included into tpf_tb

  // model cases with chain drops, kept out of the vectors run
  task automatic drop_cases();
    int    list;
    string path;
    string text;
    string name;
    string names[$];
    bit    passed;
    int    failed;

    path = {cases_dir, "/drops/cases.list"};
    list = $fopen(path, "r");
    if (list == 0) begin
      fail($sformatf("cannot open %s", path));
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
      fail($sformatf("no cases listed in %s", path));
    end

    failed = 0;
    foreach (names[i]) begin
      play_case({"drops/", names[i]}, passed);
      $display("CASE drops/%s %s", names[i], passed ? "pass" : "FAIL");
      if (!passed) begin
        failed++;
      end
    end
    note($sformatf("%0d chain drop cases, %0d failed", names.size(), failed));
  endtask

  // counter rise over one burst
  task automatic drops_expect(input string what, input logic [31:0] earlier[16], input logic [31:0] later[16],
                              input int index, input int expected);
    int seen;
    seen = int'(later[index] - earlier[index]);
    if (seen != expected) begin
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name[index], seen, expected));
    end
  endtask

  // One line from each of requests + 1 new streams, one a cycle: each notes the next, and they
  // expire one a cycle into an idle chain table.
  task automatic learn_burst_of(input int requests, input int first, input int salt);
    logic [31:0] earlier[16];
    logic [31:0] later[16];
    string       what;
    int          applied;

    applied = requests < 5 ? requests : 5 + (requests - 5) / 3;
    what = $sformatf("burst of %0d learning requests", requests);
    counters_read_all(earlier);
    for (int s = 0; s <= requests; s++) begin
      train_q.push_back(make_record(0, MISS, pc_of(first + s, first + s), line_of(first + s, 0, salt)));
    end
    train_drain(100);
    core_wait(400);
    counters_read_all(later);
    note($sformatf("%s: %0d applied, %0d dropped", what, later[CNT_CHAIN_LEARNS] - earlier[CNT_CHAIN_LEARNS],
                   later[CNT_CHAIN_DROPS] - earlier[CNT_CHAIN_DROPS]));
    drops_expect(what, earlier, later, CNT_CHAIN_LEARNS, applied);
    drops_expect(what, earlier, later, CNT_CHAIN_DROPS, requests - applied);
    drops_expect(what, earlier, later, CNT_HIST_WRITES, requests + 1);
    drops_expect(what, earlier, later, CNT_INSERTS, requests + 1);
  endtask

  // A flush beside a full word in each of 'cycles' consecutive cycles. Stream first + k records
  // one line and stream first + cycles + k two, and the third line of the latter, QUIET cycles
  // after the former's, completes its word in the cycle of that flush. The third lines are
  // prefetch hits, so they ask no lookup and the index stays idle. LEARN_WINDOW 0 keeps the
  // flushes from learning.
  localparam int HIST_QUIET = 30;

  task automatic history_burst(input int cycles, input int first, input int salt);
    logic [31:0] earlier[16];
    logic [31:0] later[16];
    string       what;
    int          dropped;
    int          stream;

    dropped = cycles > 3 ? cycles - 3 : 0;
    what = $sformatf("%0d flushes beside full words", cycles);
    reg_write(REG_QUIET, HIST_QUIET);
    reg_write(REG_LEARN_WINDOW, 0);
    counters_read_all(earlier);

    // flushed streams, then two lines of each completing one
    for (int k = 0; k < cycles; k++) begin
      train_q.push_back(make_record(0, MISS, pc_of(first + k, first + k), line_of(first + k, 0, salt)));
    end
    for (int k = 0; k < cycles; k++) begin
      stream = first + cycles + k;
      for (int i = 0; i < 2; i++) begin
        train_q.push_back(make_record(0, MISS, pc_of(stream, stream), line_of(stream, i, salt)));
      end
    end

    // third lines, one beside each flush
    for (int k = 0; k < cycles; k++) begin
      stream = first + cycles + k;
      train_q.push_back(make_record(k == 0 ? HIST_QUIET - 3 * cycles : 0, PFHIT, pc_of(stream, stream),
                                    line_of(stream, 2, salt)));
    end
    train_drain(200);
    core_wait(300);
    counters_read_all(later);
    note($sformatf("%s: %0d history words written, %0d dropped, %0d inserts written, %0d dropped", what,
                   later[CNT_HIST_WRITES] - earlier[CNT_HIST_WRITES], later[CNT_HIST_DROPS] - earlier[CNT_HIST_DROPS],
                   later[CNT_INSERTS] - earlier[CNT_INSERTS], later[CNT_INSERT_DROPS] - earlier[CNT_INSERT_DROPS]));
    drops_expect(what, earlier, later, CNT_HIST_DROPS, dropped);
    drops_expect(what, earlier, later, CNT_INSERT_DROPS, dropped);
    drops_expect(what, earlier, later, CNT_HIST_WRITES, 2 * cycles - dropped);
    drops_expect(what, earlier, later, CNT_INSERTS, 2 * cycles - dropped);
    drops_expect(what, earlier, later, CNT_LOOKUP_DROPS, 0);
    drops_expect(what, earlier, later, CNT_CHAIN_LEARNS, 0);

    reg_write(REG_QUIET, 64);
    reg_write(REG_LEARN_WINDOW, 32);
  endtask

  // misses of one stream, one a cycle, on an idle index
  task automatic lookup_burst_of(input int misses, input int stream, input int salt);
    logic [31:0] earlier[16];
    logic [31:0] later[16];
    string       what;
    int          dropped;

    dropped = misses >= 14 ? (misses - 5) / 3 - 2 : 0;
    what = $sformatf("burst of %0d misses", misses);
    counters_read_all(earlier);
    for (int i = 0; i < misses; i++) begin
      train_q.push_back(make_record(0, MISS, pc_of(stream, stream), line_of(stream, i, salt)));
    end
    train_drain(200);
    core_wait(300);
    counters_read_all(later);
    note($sformatf("%s: %0d lookups dropped", what, later[CNT_LOOKUP_DROPS] - earlier[CNT_LOOKUP_DROPS]));
    drops_expect(what, earlier, later, CNT_LOOKUP_DROPS, dropped);
    drops_expect(what, earlier, later, CNT_INSERT_DROPS, 0);
    drops_expect(what, earlier, later, CNT_HIST_DROPS, 0);
  endtask

  // Two streams X and Y chained into a loop whose lines are all in the filter, beside contexts
  // with lines to send. Every request is confirmed in the next cycle by a prefetch hit of its
  // stream's last line, which appends nothing.
  localparam int LOOP_X       = 110;
  localparam int LOOP_Y       = 111;
  localparam int LOOP_PROBE   = 112;
  localparam int LOOP_Z       = 113;
  localparam int LOOP_W       = 114;
  localparam int LOOP_SALT    = 41;
  localparam int LOOP_WINDOW  = 300;
  localparam int FILTER_DEPTH = 48;

  // Z's 23 requests take 24 cycles alone (0.96 a cycle). Against a context that takes every
  // other issue cycle they take about 45 (0.51), so 0.9 leaves room for one lost turn.
  localparam real LOOP_RATE_MIN = 0.9;

  bit          loop_confirming = 1'b0;
  logic [39:0] loop_last_line[int];

  task automatic loop_confirmer();
    int seen;
    int stream;
    seen = u_l2.req_data.size();
    while (loop_confirming) begin
      @(posedge core_clk);
      for (; seen < u_l2.req_data.size(); seen++) begin
        stream = int'(pf_stream(u_l2.req_data[seen]));
        if (loop_last_line.exists(stream)) begin
          train_q.push_back(make_record(0, PFHIT, pc_of(stream, stream), loop_last_line[stream]));
        end
      end
    end
  endtask

  function automatic void loop_records(input int stream, input int first, input int last, input int gap);
    for (int i = first; i <= last; i++) begin
      train_q.push_back(make_record(i == first ? gap : 0, PFHIT, pc_of(stream, stream),
                                    line_of(stream, i, LOOP_SALT)));
    end
  endfunction

  // 24 new lines as prefetch hits, then a probe's miss on the first: the context sends lines
  // 1 to 23 and stops at word 0, which is still at lap 0.
  task automatic loop_replay_rate(input string what, input int stream);
    int     from;
    int     count;
    longint first;
    longint last;
    real    rate;

    loop_records(stream, 0, 23, 0);
    loop_last_line[stream] = line_of(stream, 23, LOOP_SALT);
    train_drain(200);
    core_wait(50);
    from = u_l2.req_data.size();
    train_q.push_back(make_record(0, MISS, pc_of(LOOP_PROBE, LOOP_PROBE), line_of(stream, 0, LOOP_SALT)));
    train_drain(100);
    core_wait(200);
    expect_stream_requests(what, from, stream, 1, 23, LOOP_SALT);

    // from the stream's first request to its last
    count = 0;
    first = -1;
    last = -1;
    for (int i = from; i < u_l2.req_data.size(); i++) begin
      if (int'(pf_stream(u_l2.req_data[i])) == stream) begin
        count++;
        if (first < 0) begin
          first = u_l2.req_cycle[i];
        end
        last = u_l2.req_cycle[i];
      end
    end
    rate = count > 0 ? real'(count) / real'(last - first + 1) : 0.0;
    note($sformatf("%s: %0d requests in %0d cycles, %0.3f a cycle", what, count, last - first + 1, rate));
    if (rate < LOOP_RATE_MIN) begin
      fail($sformatf("%s: %0.3f requests a cycle, at least %0.2f", what, rate, LOOP_RATE_MIN));
    end
  endtask

  task automatic loop_start();
    core_reset(CORE_RESET_MIN);
    wait_train_ready(SWEEP_CYCLES * 2);
    repeat (6) begin
      fabric_drive_point();
    end
    reg_write(REG_DEGREE, 8);
    reg_write(REG_TIMEOUT, 2000);
    reg_write(REG_CONF_MIN, 0);
    reg_write(REG_QUIET, 24);
    loop_last_line.delete();
  endtask

  // A probe's miss on X's line 'trigger' must send exactly 'expected', then the context may take
  // at most two more hops and the given number of dropped offers in the window after its last
  // request. A new stream's replay then keeps its rate beside it.
  task automatic loop_walk(input string what, input int trigger, input logic [49:0] expected[$],
                           input int hops_in_requests, input int drops_after);
    logic [31:0] hops_before;
    logic [31:0] drops_before;
    logic [31:0] hops_after;
    logic [31:0] drops_after_seen;
    int          from;
    int          hops;
    int          drops;
    longint      last_send;

    counter_read(CNT_HOPS, hops_before);
    counter_read(CNT_FILTER_DROPS, drops_before);
    loop_confirming = 1'b1;
    fork
      loop_confirmer();
    join_none
    from = u_l2.req_data.size();
    train_q.push_back(make_record(0, MISS, pc_of(LOOP_PROBE, LOOP_PROBE), line_of(LOOP_X, trigger, LOOP_SALT)));
    train_drain(100);
    core_wait(60);
    if (requests_since(from) != expected.size()) begin
      fail($sformatf("%s: %0d requests from the loop's trigger, expected %0d", what, requests_since(from),
                     expected.size()));
    end
    for (int i = 0; i < expected.size() && from + i < u_l2.req_data.size(); i++) begin
      if (u_l2.req_data[from + i] !== expected[i]) begin
        fail($sformatf("%s: request %0d is %s, expected %s", what, i, describe(u_l2.req_data[from + i]),
                       describe(expected[i])));
        break;
      end
    end

    last_send = u_l2.req_cycle[u_l2.req_cycle.size() - 1];
    core_wait(int'(last_send + LOOP_WINDOW - core_cycle));
    counter_read(CNT_HOPS, hops_after);
    counter_read(CNT_FILTER_DROPS, drops_after_seen);
    hops = int'(hops_after - hops_before) - hops_in_requests;
    drops = int'(drops_after_seen - drops_before);
    note($sformatf("%s: in the %0d cycles after its %0d requests, %0d hops and %0d dropped offers", what,
                   LOOP_WINDOW, requests_since(from), hops, drops));
    if (hops < 0 || hops > 2) begin
      fail($sformatf("%s: %0d hops after the loop's last request, at most 2", what, hops));
    end
    if (drops != drops_after) begin
      fail($sformatf("%s: %0d offers dropped after the loop's last request, expected %0d", what, drops,
                     drops_after));
    end
    loop_replay_rate({what, ": Z beside the loop"}, LOOP_Z);
    loop_confirming = 1'b0;
    core_wait(100);
  endtask

  task automatic filter_loop();
    logic [49:0] expected[$];

    // X0 to X23 fill words 0 to 7 and Y0 to Y5 follow, so X learns end (7,2) to Y at (0,0). X23
    // again after X's flush and before Y's makes Y learn end (1,2) to X at (0,0). A walk from X0
    // sends X1 to X23, Y0 to Y5 and X0, since the hop back takes the lap of X's word 0. It then
    // goes round the loop and must end at its 48th dropped offer, two hops later.
    loop_start();
    loop_records(LOOP_X, 0, 23, 0);
    loop_records(LOOP_Y, 0, 5, 0);
    loop_records(LOOP_X, 23, 23, 21);
    train_drain(200);
    core_wait(300);
    for (int i = 1; i < 24; i++) begin
      expected.push_back({line_of(LOOP_X, i, LOOP_SALT), 7'(LOOP_X), 3'b000});
    end
    for (int i = 0; i < 6; i++) begin
      expected.push_back({line_of(LOOP_Y, i, LOOP_SALT), 7'(LOOP_Y), 3'b101});
    end
    expected.push_back({line_of(LOOP_X, 0, LOOP_SALT), 7'(LOOP_X), 3'b101});
    loop_last_line[LOOP_X] = line_of(LOOP_X, 23, LOOP_SALT);
    loop_last_line[LOOP_Y] = line_of(LOOP_Y, 5, LOOP_SALT);
    loop_walk("filter loop from X0", 0, expected, 2, FILTER_DEPTH);

    // X0 to X17 fill words 0 to 5, so X learns end (5,2) to Y at (0,0). X returns after its flush
    // and before Y's, so Y learns end (1,2) to X at (6,0). X then writes words 6 and 7 and
    // words 0 to 5 of lap 1 and learns nothing more, so a walk from X18 returns to word 6
    // through Y without end, 30 positions a lap. It must end at its 48th dropped offer, after
    // the two hops that take it back to X18.
    loop_start();
    loop_records(LOOP_X, 0, 17, 0);
    loop_records(LOOP_Y, 0, 5, 0);
    loop_records(LOOP_X, 18, 41, 21);
    train_drain(200);
    core_wait(300);
    expected.delete();
    for (int i = 19; i < 42; i++) begin
      expected.push_back({line_of(LOOP_X, i, LOOP_SALT), 7'(LOOP_X), 3'b000});
    end
    for (int i = 0; i < 6; i++) begin
      expected.push_back({line_of(LOOP_Y, i, LOOP_SALT), 7'(LOOP_Y), 3'b101});
    end
    expected.push_back({line_of(LOOP_X, 18, LOOP_SALT), 7'(LOOP_X), 3'b101});
    loop_last_line[LOOP_X] = line_of(LOOP_X, 41, LOOP_SALT);
    loop_last_line[LOOP_Y] = line_of(LOOP_Y, 5, LOOP_SALT);
    loop_walk("filter loop", 18, expected, 2, FILTER_DEPTH);

    // a replay alone, every context freed
    loop_confirming = 1'b1;
    fork
      loop_confirmer();
    join_none
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h3);
    loop_replay_rate("filter loop: W after CTRL.ENABLE is written 0 and 1", LOOP_W);
    loop_confirming = 1'b0;
    core_wait(100);
  endtask

  // The loop above, walked once in each context. The engine takes the lowest free context, so
  // before the walk in context k the contexts below it are each held by a replay of its own
  // stream that has sent one line at DEGREE 1 and waits for a confirmation that never comes.
  // Every walk after the first finds the whole loop in the filter and sends nothing.
  localparam int LOOP_HOLD_FIRST   = 60;
  localparam int LOOP_HOLD_PROBE   = 80;
  localparam int LOOP_HOLD_LINES   = 6;
  localparam int LOOP_HOLD_TIMEOUT = 6000;
  localparam int LOOP_WALK_TIMEOUT = 400;
  localparam int LOOP_WALK_WINDOW  = 200;

  // QUIET is raised so that no probe is ever flushed. A flushed probe would pad its word with
  // X0 and insert it into the index under its own owner, and later misses on X0 could then
  // hit the probe's word instead of X's.
  localparam int LOOP_NO_FLUSH = 20000;

  task automatic loop_counters(output logic [31:0] values[16]);
    values = '{default: '0};
    counter_read(CNT_HOPS, values[CNT_HOPS]);
    counter_read(CNT_REQUESTS, values[CNT_REQUESTS]);
    counter_read(CNT_FILTER_DROPS, values[CNT_FILTER_DROPS]);
    counter_read(CNT_CONTEXTS, values[CNT_CONTEXTS]);
  endtask

  task automatic loop_hold(input int context_index);
    int stream;
    int from;

    stream = LOOP_HOLD_FIRST + context_index;
    reg_write(REG_TIMEOUT, LOOP_HOLD_TIMEOUT);
    from = u_l2.req_data.size();
    train_q.push_back(make_record(0, MISS, pc_of(LOOP_HOLD_PROBE + context_index, LOOP_HOLD_PROBE + context_index),
                                  line_of(stream, 0, LOOP_SALT)));
    train_drain(100);
    core_wait(40);
    expect_stream_requests($sformatf("replay held in context %0d", context_index), from, stream, 1, 1, LOOP_SALT);
    if (requests_since(from) != 1) begin
      fail($sformatf("replay held in context %0d: %0d requests, expected 1", context_index, requests_since(from)));
    end
  endtask

  // One walk from X0, which must take context 'context_index', send 'expected', and end at its
  // 48th dropped offer after the two hops that bring it back to X. No other context may send,
  // drop or hop meanwhile.
  task automatic loop_walk_in(input int context_index, input logic [49:0] expected[$],
                              input int hops_in_requests, ref logic [31:0] drops_seen);
    logic [31:0] earlier[16];
    logic [31:0] later[16];
    string       what;
    int          from;
    int          hops;
    int          drops;
    longint      last_send;

    what = $sformatf("filter loop in context %0d", context_index);
    reg_write(REG_TIMEOUT, LOOP_WALK_TIMEOUT);
    loop_counters(earlier);
    if (earlier[CNT_FILTER_DROPS] != drops_seen) begin
      fail($sformatf("%s: %0d offers dropped since the last walk ended", what,
                     earlier[CNT_FILTER_DROPS] - drops_seen));
    end

    from = u_l2.req_data.size();
    train_q.push_back(make_record(0, MISS, pc_of(LOOP_PROBE, LOOP_PROBE), line_of(LOOP_X, 0, LOOP_SALT)));
    train_drain(100);
    core_wait(60);
    if (requests_since(from) != expected.size()) begin
      fail($sformatf("%s: %0d requests from the trigger, expected %0d", what, requests_since(from),
                     expected.size()));
    end
    for (int i = 0; i < expected.size() && from + i < u_l2.req_data.size(); i++) begin
      if (u_l2.req_data[from + i] !== expected[i]) begin
        fail($sformatf("%s: request %0d is %s, expected %s", what, i, describe(u_l2.req_data[from + i]),
                       describe(expected[i])));
        break;
      end
    end

    last_send = requests_since(from) > 0 ? u_l2.req_cycle[u_l2.req_cycle.size() - 1] : core_cycle;
    core_wait(int'(last_send + LOOP_WALK_WINDOW - core_cycle));
    loop_counters(later);
    hops = int'(later[CNT_HOPS] - earlier[CNT_HOPS]) - hops_in_requests;
    drops = int'(later[CNT_FILTER_DROPS] - earlier[CNT_FILTER_DROPS]);
    note($sformatf("%s: %0d requests, then %0d hops and %0d dropped offers in %0d cycles", what,
                   requests_since(from), hops, drops, LOOP_WALK_WINDOW));
    drops_expect(what, earlier, later, CNT_CONTEXTS, 1);
    drops_expect(what, earlier, later, CNT_REQUESTS, expected.size());
    if (drops != FILTER_DEPTH) begin
      fail($sformatf("%s: %0d offers dropped after the last request, expected %0d", what, drops, FILTER_DEPTH));
    end
    if (hops != 2) begin
      fail($sformatf("%s: %0d hops after the last request, expected 2", what, hops));
    end
    drops_seen = later[CNT_FILTER_DROPS];
  endtask

  task automatic filter_loop_contexts();
    logic [49:0] expected[$];
    logic [49:0] none[$];
    logic [31:0] drops_seen;
    int          from;

    // the loop of the first case, and one stream of two full words for each held context
    loop_start();
    loop_records(LOOP_X, 0, 23, 0);
    loop_records(LOOP_Y, 0, 5, 0);
    loop_records(LOOP_X, 23, 23, 21);
    train_drain(200);
    core_wait(300);
    reg_write(REG_LEARN_WINDOW, 0);
    for (int k = 0; k < CONTEXTS - 1; k++) begin
      loop_records(LOOP_HOLD_FIRST + k, 0, LOOP_HOLD_LINES - 1, 0);
    end
    train_drain(200);
    core_wait(100);
    reg_write(REG_QUIET, LOOP_NO_FLUSH);

    // context 0 sends the loop once
    for (int i = 1; i < 24; i++) begin
      expected.push_back({line_of(LOOP_X, i, LOOP_SALT), 7'(LOOP_X), 3'b000});
    end
    for (int i = 0; i < 6; i++) begin
      expected.push_back({line_of(LOOP_Y, i, LOOP_SALT), 7'(LOOP_Y), 3'b101});
    end
    expected.push_back({line_of(LOOP_X, 0, LOOP_SALT), 7'(LOOP_X), 3'b101});
    loop_last_line[LOOP_X] = line_of(LOOP_X, 23, LOOP_SALT);
    loop_last_line[LOOP_Y] = line_of(LOOP_Y, 5, LOOP_SALT);
    counter_read(CNT_FILTER_DROPS, drops_seen);
    loop_confirming = 1'b1;
    fork
      loop_confirmer();
    join_none
    loop_walk_in(0, expected, 2, drops_seen);
    loop_confirming = 1'b0;
    core_wait(10);

    // contexts 1 to 7, with every context below held
    reg_write(REG_DEGREE, 1);
    for (int k = 1; k < CONTEXTS; k++) begin
      loop_hold(k - 1);
      loop_walk_in(k, none, 0, drops_seen);
    end

    // the held replays go on where they stopped
    from = u_l2.req_data.size();
    reg_write(REG_DEGREE, 8);
    core_wait(60);
    for (int k = 0; k < CONTEXTS - 1; k++) begin
      expect_stream_requests($sformatf("replay held in context %0d, released", k), from, LOOP_HOLD_FIRST + k, 2,
                             LOOP_HOLD_LINES - 2, LOOP_SALT);
    end
    if (requests_since(from) != (CONTEXTS - 1) * (LOOP_HOLD_LINES - 2)) begin
      fail($sformatf("held replays released: %0d requests, expected %0d", requests_since(from),
                     (CONTEXTS - 1) * (LOOP_HOLD_LINES - 2)));
    end

    reg_write(REG_QUIET, 64);
    reg_write(REG_LEARN_WINDOW, 32);
  endtask

  task automatic test_drops();
    drop_cases();

    // counters count from the last case's core reset
    core_wait(300);

    // lookups
    lookup_burst_of(13, 20, 21);
    lookup_burst_of(14, 21, 22);
    lookup_burst_of(17, 22, 23);

    // chain updates
    learn_burst_of(4, 24, 24);
    learn_burst_of(5, 30, 25);
    learn_burst_of(6, 36, 26);
    learn_burst_of(8, 44, 27);
    learn_burst_of(12, 54, 28);

    // history and insert queues
    history_burst(3, 70, 29);
    history_burst(4, 78, 30);
    history_burst(6, 88, 31);
    history_burst(8, 100, 32);

    bench_counters_expect("after the drop bursts");
    drop_counters_expect("after the drop bursts");

    // a context whose offers are all dropped
    filter_loop();
    bench_counters_expect("after the filter loop");
    drop_counters_expect("after the filter loop");

    // the same loop in every context
    filter_loop_contexts();
    bench_counters_expect("after the filter loop in every context");
    drop_counters_expect("after the filter loop in every context");
  endtask
