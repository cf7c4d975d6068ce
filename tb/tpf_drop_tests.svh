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
  endtask
