"""Self-checks of the reference model and its vectors (pytest, or run directly)."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
from tpf_model import (EV, HistoryWord, Model, Timing, feedback_record,
                       request_fields, train_record)

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
PC_A = 0x2A5A5
PC_B = 0x13C37


def lines(base, count):
    return [base + 0x1111 * number for number in range(count)]


def play(records, registers=(), model=None):
    model = model or Model()
    for address, data in registers:
        model.write(address, data)
    return model, model.run(records)


def test_first_request_seven_cycles_after_trigger():
    stream = lines(0x10_0000_0000, 9)
    records = [(10 + 4 * number, "T", train_record(line, PC_A)) for number, line in enumerate(stream)]
    records.append((400, "T", train_record(stream[0], PC_A)))
    model, requests = play(records)
    assert model.requests[0][0] == 407
    assert [request_fields(data)["line"] for data in requests] == stream[1:5]
    assert model.counters[EV["CONTEXTS"]] == 1


def test_degree_limits_and_effective_values():
    stream = lines(0x20_0000_0000, 9)
    records = [(10 + 4 * number, "T", train_record(line, PC_A)) for number, line in enumerate(stream)]
    records.append((400, "T", train_record(stream[0], PC_A)))
    for written, sent in ((0, 1), (3, 3), (8, 8), (15, 8)):
        _, requests = play(records, [(0x004, written)])
        assert len(requests) == sent, (written, requests)


def test_enable_off_allocates_nothing():
    stream = lines(0x30_0000_0000, 9)
    records = [(10 + 4 * number, "T", train_record(line, PC_A)) for number, line in enumerate(stream)]
    records.append((400, "T", train_record(stream[0], PC_A)))
    model, requests = play(records, [(0x000, 2)])
    assert requests == []
    assert model.counters[EV["LOOKUP_HITS"]] == 1
    assert model.counters[EV["CONTEXTS"]] == 0


def burst_counters(misses):
    records = [(10 + number, "T", train_record(0x50_0000_0000 + number * 0x10101, PC_A)) for number in range(misses)]
    model, _ = play(records)
    return [model.counters[EV[name]] for name in ("LOOKUP_DROPS", "INSERT_DROPS", "HIST_DROPS")]


def test_miss_bursts_drop_lookups_as_the_interface_counts():
    # the insert of word j can be written from cycle 3j + 5 and the lookups take cycles 1 to n
    for misses, dropped in ((13, 0), (14, 1), (16, 1), (17, 2), (60, 16)):
        assert burst_counters(misses) == [dropped, 0, 0], misses


def test_two_words_a_cycle_fill_the_history_queue():
    # eight flushes beside full words: the queues hold 0, 2, 3, 4 words, then drop one a cycle
    _, counters = gen_cases.history_drops().simulate()
    assert counters[EV["HIST_DROPS"]] == 5 and counters[EV["INSERT_DROPS"]] == 5
    assert counters[EV["HIST_WRITES"]] == counters[EV["INSERTS"]]


def test_padded_word_beside_a_full_word_loses_its_insert_in_a_miss_burst():
    _, counters = gen_cases.insert_drop().simulate()
    assert counters[EV["INSERT_DROPS"]] == 1 and counters[EV["HIST_DROPS"]] == 0
    assert counters[EV["HIST_WRITES"]] == counters[EV["INSERTS"]] + 1


def test_chain_drops_stay_out_of_the_vectors():
    for factory in gen_cases.CASES:
        case = factory()
        _, counters = case.simulate()
        assert (case.run == "drops") == (counters[EV["CHAIN_DROPS"]] > 0), case.name
    case = gen_cases.learn_burst()
    case.run = "vectors"
    try:
        gen_cases.build(lambda: case)
    except AssertionError:
        return
    raise AssertionError("a case with a chain drop was accepted for the vectors run")


def test_learning_rules():
    model = Model()
    model.learn_queue.extend([(PC_A, (2, 2), PC_B, (0, 0))])
    model.apply_learn()
    entry = model.chain[0][PC_A & 0xFF]
    assert (entry.end, entry.start, entry.conf) == ((2, 2), (0, 0), 1)

    # same predecessor and successor: positions move, confidence stays
    entry.conf = 3
    model.learn_queue.append((PC_A, (5, 2), PC_B, (3, 0)))
    model.apply_learn()
    assert (entry.end, entry.start, entry.conf) == ((5, 2), (3, 0), 3)

    # a new successor takes the free way, then a third lowers the weaker strong way
    model.learn_queue.append((PC_A, (1, 0), 0x00111, (0, 0)))
    model.apply_learn()
    other = model.chain[1][PC_A & 0xFF]
    assert other.succ == 0x00111 and other.conf == 1
    model.learn_queue.append((PC_A, (1, 0), 0x00222, (0, 0)))
    model.apply_learn()
    assert model.chain[1][PC_A & 0xFF].succ == 0x00222
    model.chain[1][PC_A & 0xFF].conf = 2
    model.learn_queue.append((PC_A, (1, 0), 0x00333, (0, 0)))
    model.apply_learn()
    assert model.chain[1][PC_A & 0xFF].conf == 1
    assert model.chain[1][PC_A & 0xFF].succ == 0x00222
    assert model.counters[EV["CHAIN_LEARNS"]] == 5


def test_selector_prefers_confidence_then_way0():
    model = Model()
    model.learn_queue.extend([(PC_A, (0, 2), PC_B, (0, 0)), (PC_A, (1, 2), 0x00444, (0, 0))])
    model.apply_learn()
    model.apply_learn()
    assert model.select(PC_A)[2] == 0
    model.chain[1][PC_A & 0xFF].conf = 2
    assert model.select(PC_A)[2] == 1
    model.write(0x014, 3)
    assert model.select(PC_A) is None


def test_feedback_uses_newest_logged_hop_once():
    model = Model()
    model.learn_queue.append((PC_A, (0, 2), PC_B, (0, 0)))
    model.apply_learn()
    model.hop_log.append((PC_B & 0x7F, PC_A & 0xFF, 0))
    model.feedback(feedback_record(0x1234, PC_B, 1))
    model.feedback(feedback_record(0x1234, PC_B, 1))
    assert len(model.confidence_queue) == 1
    model.apply_confidence()
    assert model.chain[0][PC_A & 0xFF].conf == 2
    assert model.counters[EV["FB_USED"]] == 2

    # the used hop keeps its place: 7 newer hops leave it in the log, an 8th pushes it out
    for number in range(7):
        model.hop_log.append((number, 0, 0))
    assert len(model.hop_log) == 8 and model.hop_log[0] is None
    model.hop_log.append((7, 0, 0))
    assert None not in model.hop_log


def test_feedback_needs_the_successor_still_in_the_way():
    model = Model()
    model.learn_queue.append((PC_A, (0, 2), PC_B, (0, 0)))
    model.apply_learn()
    entry = model.chain[0][PC_A & 0xFF]
    entry.succ = 0x00111
    model.hop_log.append((PC_B & 0x7F, PC_A & 0xFF, 0))
    model.feedback(feedback_record(0x1234, PC_B, 0))
    model.apply_confidence()
    assert entry.conf == 1

    # an invalid way is not written either
    model.chain[1][PC_A & 0xFF] = None
    model.hop_log.append((PC_B & 0x7F, PC_A & 0xFF, 1))
    model.feedback(feedback_record(0x1234, PC_B, 1))
    model.apply_confidence()
    assert model.chain[1][PC_A & 0xFF] is None


def test_confidence_queue_drops_the_third_update():
    model = Model()
    for way in (0, 1, 0):
        model.hop_log.append((PC_B & 0x7F, PC_A & 0xFF, way))
    for _ in range(3):
        model.feedback(feedback_record(0x1234, PC_B, 1))
    assert len(model.confidence_queue) == 2
    assert model.counters[EV["CHAIN_DROPS"]] == 1
    assert model.hop_log.count(None) == 3


def test_chain_updates_take_three_cycles_each():
    model = Model()
    for number in range(6):
        model.queue_learn(PC_A + (number << 8), (0, 2), PC_B, (0, 0))
    assert len(model.learn_queue) == 4 and model.counters[EV["CHAIN_DROPS"]] == 2
    written = []
    for cycle in range(13):
        model.cycle = cycle
        model.step_updates()
        model.queued_now = []
        written.append(model.counters[EV["CHAIN_LEARNS"]])
    assert written == [0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4]

    # a chain read in the write cycle holds the write back
    model = Model()
    model.queue_learn(PC_A, (0, 2), PC_B, (0, 0))
    model.chain_read_cycles.update({0, 2, 3})
    for cycle in range(6):
        model.cycle = cycle
        model.step_updates()
        model.queued_now = []
    assert model.counters[EV["CHAIN_LEARNS"]] == 1 and model.update is None


def test_full_quiet_list_writes_back_unflushed():
    pcs = [0x100 * (number + 1) + number for number in range(17)]
    base = 0x40_0000_0000
    records = [(10 + 2 * number, "T", train_record(base + number * 0x101, pc)) for number, pc in enumerate(pcs)]
    model, _ = play(records)
    assert model.counters[EV["HIST_WRITES"]] == 16
    assert model.counters[EV["INSERTS"]] == 16
    assert model.table[pcs[0] & 0x7F].partial == [base]

    # only the written-back stream lost its successor, so 15 learns are asked for; they come every
    # 2 cycles against one read-modify-write per 3, so the queue of 4 drops two
    assert model.counters[EV["CHAIN_LEARNS"]] == 13
    assert model.counters[EV["CHAIN_DROPS"]] == 2


def test_last_line_is_never_recorded_twice():
    records = [(10, "T", train_record(0x60_0000_0000, PC_A)),
               (200, "T", train_record(0x60_0000_0000, PC_A)),
               (400, "T", train_record(0x60_0000_1111, PC_A))]
    model, _ = play(records)
    assert model.counters[EV["RECORDS"]] == 3
    state = model.table[PC_A & 0x7F]
    assert (state.word, state.partial) == (0, [0x60_0000_0000, 0x60_0000_1111])
    assert model.history[(PC_A & 0x7F, 0)].lines == (0x60_0000_0000, 0x60_0000_1111, 0x60_0000_1111)

    # the flush after the repeated line finds nothing new and writes nothing
    assert model.counters[EV["HIST_WRITES"]] == 2
    assert model.counters[EV["INSERTS"]] == 2


def test_padded_word_is_completed_in_place():
    line = 0x70_0000_0000
    records = [(10, "T", train_record(line, PC_A)),
               (200, "T", train_record(line + 0x1111, PC_A)),
               (204, "T", train_record(line + 0x2222, PC_A)),
               (208, "T", train_record(line + 0x3333, PC_A))]
    model, _ = play(records)
    stream = PC_A & 0x7F
    assert model.history[(stream, 0)].lines == (line, line + 0x1111, line + 0x2222)
    assert model.history[(stream, 1)].lines == (line + 0x3333,) * 3
    assert model.counters[EV["HIST_WRITES"]] == 3

    # the padded word and the completed one both inserted their first line, for the same word
    copies = [model.index[way][gen_cases.index_set(line)] for way in range(4)]
    assert copies.count((line >> 8, PC_A, 0)) == 2


def test_successor_starts_where_it_records_next():
    a_lines = lines(0x80_0000_0000, 2)
    b_lines = lines(0x90_0000_0000, 3)
    records = [(10, "T", train_record(b_lines[0], PC_B)),
               (200, "T", train_record(a_lines[0], PC_A)),
               (204, "T", train_record(a_lines[1], PC_A)),
               (208, "T", train_record(b_lines[1], PC_B)),
               (212, "T", train_record(b_lines[2], PC_B))]
    model, _ = play(records)
    entry = model.chain[0][PC_A & 0xFF]
    assert (entry.succ, entry.end, entry.start) == (PC_B, (0, 1), (0, 1))


def test_start_word_of_the_swept_form_ends_the_hop():
    # B has owner bits 0 and starts lap 1 with line 0, so its word 0 reads as the sweep wrote it
    pc_b = PC_B & ~(0x7F << 7)
    b_lines = lines(0xA0_0000_0000, 24) + [0]
    a_lines = lines(0xB0_0000_0000, 3)
    records = [(10 + number, "T", train_record(line, pc_b, 1, 1)) for number, line in enumerate(b_lines[:24])]
    records += [(100 + number, "T", train_record(line, PC_A, 1, 1)) for number, line in enumerate(a_lines)]
    records.append((104, "T", train_record(b_lines[24], pc_b, 1, 1)))
    records.append((400, "T", train_record(a_lines[0], 0x3F0F0)))
    model, requests = play(records, [(0x004, 8)])
    assert (model.chain[0][PC_A & 0xFF].succ, model.chain[0][PC_A & 0xFF].start) == (pc_b, (0, 0))
    assert model.history_word(pc_b & 0x7F, 0) == HistoryWord((0, 0, 0), 0, 1)
    assert [request_fields(data)["line"] for data in requests] == a_lines[1:]
    assert model.counters[EV["HOPS"]] == 1

    # the same stream starting lap 1 with another line is replayed
    b_lines[24] = 0xA0_0000_5555
    records[-2] = (104, "T", train_record(b_lines[24], pc_b, 1, 1))
    model, requests = play(records, [(0x004, 8)])
    assert [request_fields(data)["line"] for data in requests] == a_lines[1:] + [b_lines[24]]
    assert model.counters[EV["HOPS"]] == 1


def test_hop_into_a_swept_word_ends_after_the_hop():
    requests, counters = gen_cases.hop_into_swept_word().simulate()
    assert [request_fields(data)["chained"] for data in requests] == [0] * 5
    assert counters[EV["HOPS"]] == 1 and counters[EV["FILTER_DROPS"]] == 0


def test_failed_trigger_check_never_hops():
    for spacing in (1, 2):
        case = gen_cases.stale_trigger_hop(spacing)
        requests, counters = case.simulate()
        assert len(requests) == 8 and not any(request_fields(data)["chained"] for data in requests)
        assert counters[EV["HOPS"]] == 0 and counters[EV["CONTEXTS"]] == 2


def filter_loop(first_pass, returned, trigger, filter_depth=48):
    """X and Y chained into a loop, replayed with every request confirmed.

    X records lines 0 to first_pass - 1 and Y six lines. X's lines 'returned' come after X's
    flush and before Y's, so Y learns X as its successor.
    """
    pc_x, pc_y, probe = 0x1D46E, 0x2A36F, 0x31370
    # lines in distinct index sets, so that no insert pushes out another
    x_lines = [0xC0_0000_0000 + 0x10101 * (number + 1) for number in range(42)]
    y_lines = [0xD0_0000_0000 + 0x10101 * (number + 1) for number in range(6)]
    records = [(10 + number, "T", train_record(x_lines[number], pc_x, 1, 1)) for number in range(first_pass)]
    records += [(10 + first_pass + number, "T", train_record(line, pc_y, 1, 1)) for number, line in enumerate(y_lines)]
    records += [(first_pass + 37 + cycle, "T", train_record(x_lines[number], pc_x, 1, 1))
                for cycle, number in enumerate(returned)]
    records.append((400, "T", train_record(x_lines[trigger], probe)))

    # prefetch hits of each stream's last line append nothing and confirm its oldest request
    for cycle in range(401, 501, 2):
        records.append((cycle, "T", train_record(x_lines[returned[-1]], pc_x, 1, 1)))
        records.append((cycle + 1, "T", train_record(y_lines[-1], pc_y, 1, 1)))
    registers = [(0x004, 8), (0x008, 24), (0x010, 2000), (0x014, 0)]
    model, requests = play(records, registers, Model(filter_depth=filter_depth))
    return model, [request_fields(data)["line"] for data in requests], x_lines, y_lines


def test_hop_takes_the_lap_of_its_start_word():
    # X23 again after X's flush notes X at (0,0) when X's next line would start lap 1, while
    # X's word 0 holds lap 0. The hop back into X is taken and sends X0, then the walk goes
    # round the loop with every offer dropped until the 48th.
    model, requested, x_lines, y_lines = filter_loop(24, [23], 0)
    assert model.chain[0][0x2A36F & 0xFF].start == (0, 0)
    assert requested == x_lines[1:24] + y_lines + [x_lines[0]]
    assert model.counters[EV["FILTER_DROPS"]] == 48
    assert all(context is None for context in model.contexts)


def test_learn_window_is_compared_when_the_successor_is_noted():
    # A's last record is 5 cycles before B starts, and LEARN_WINDOW changes before A's flush
    a_lines, b_lines = lines(0x60_0000_0000, 6), lines(0x70_0000_0000, 6)
    records = [(10 + number, "T", train_record(line, PC_A)) for number, line in enumerate(a_lines)]
    records += [(20 + number, "T", train_record(line, PC_B)) for number, line in enumerate(b_lines)]
    for noted, flushed, learned in ((32, 0, 1), (0, 32, 0)):
        model = Model()
        model.write(0x00C, noted)
        model.schedule(40, model.write, 0x00C, flushed)
        play(records, model=model)
        assert model.counters[EV["CHAIN_LEARNS"]] == learned, (noted, flushed)
        assert (model.chain[0][PC_A & 0xFF] is not None) == bool(learned)


def test_context_ends_after_a_filter_depth_of_drops():
    # X returns at (6,0) and lap 0 and then writes words 6 and 7 and words 0 to 5 of lap 1
    model, requested, x_lines, y_lines = filter_loop(18, range(18, 42), 18)
    assert requested == x_lines[19:] + y_lines + [x_lines[18]]
    assert model.counters[EV["REQUESTS"]] == 30

    # two hops after the last request take the walk back to X's word 6, and the 48th drop ends it
    assert model.counters[EV["HOPS"]] == 4
    assert model.counters[EV["FILTER_DROPS"]] == 48
    assert all(context is None for context in model.contexts)

    model, _, _, _ = filter_loop(18, range(18, 42), 18, filter_depth=40)
    assert model.counters[EV["FILTER_DROPS"]] == 40


def test_confirmations_follow_each_request_stream():
    requests, _ = gen_cases.chain_degree4().simulate()
    streams = [request_fields(data)["stream"] for data in requests]
    assert len(requests) == 23
    assert len(set(streams)) == 3


# filter_every_entry measures the filter's depth itself, so it must change with the depth
DEPTH_CASES = {"filter_every_entry"}


def test_cases_do_not_depend_on_latency_or_filter_depth():
    for factory in gen_cases.CASES:
        case = factory()
        requests, counters = gen_cases.check_timing(case)
        for depth in (32, 40):
            result = case.simulate(filter_depth=depth)
            if case.name in DEPTH_CASES:
                assert result != (requests, counters), case.name
            else:
                assert result == (requests, counters), case.name


def test_latency_check_fails_on_a_race():
    case = gen_cases.Case("race", "a confirmation racing the first request")
    case.write(0x004, 1)
    pc = case.pc()
    stream = case.lines(9)
    case.misses(stream, pc, gap=3)
    case.miss(300, stream[0], pc)
    case.prefetch_hit(6, stream[1], pc)
    try:
        gen_cases.check_timing(case)
    except AssertionError:
        return
    raise AssertionError("the latency check passed a timing-dependent case")


def test_generator_is_deterministic_and_matches_committed_vectors():
    for factory in gen_cases.CASES:
        first = gen_cases.build(factory)
        second = gen_cases.build(factory)
        assert first[1:] == second[1:]
        name = first[0].name
        folder = gen_cases.case_folder(CASES_DIR, first[0])
        for suffix, text in ((".stim", first[1]), (".exp", first[2])):
            path = folder / (name + suffix)
            assert path.exists(), path
            assert path.read_text() == text, f"{path} differs from the generator"


def test_vector_files_parse():
    paths = sorted(CASES_DIR.glob("*.stim")) + sorted((CASES_DIR / "drops").glob("*.stim"))
    assert len(paths) == len(gen_cases.CASES)
    for path in paths:
        text = path.read_text().splitlines()
        assert text[0].startswith("# Generated by model/gen_cases.py")
        for line in text:
            if line.startswith("#"):
                continue
            fields = line.split()
            assert fields[1] in "TFW"
            if fields[1] == "T":
                assert len(fields) == 3 and len(fields[2]) == 16
            elif fields[1] == "F":
                assert len(fields) == 3 and len(fields[2]) == 12
        expected = path.with_suffix(".exp").read_text().splitlines()
        assert expected[0].startswith("# Generated by model/gen_cases.py")
        counters = [line for line in expected if line.startswith("C ")]
        assert len(counters) == 16
        assert all(len(line.split()[1]) == 13 for line in expected if line.startswith("P "))


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failures else 0)
