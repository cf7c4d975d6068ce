"""Self-checks of the reference model and its vectors (pytest, or run directly)."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
from tpf_model import (EV, Model, Timing, feedback_record, request_fields,
                       train_record)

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
    for cycle in range(12):
        model.cycle = cycle
        model.step_updates()
        written.append(model.counters[EV["CHAIN_LEARNS"]])
    assert written == [0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4]

    # a chain read in the write cycle holds the write back
    model = Model()
    model.queue_learn(PC_A, (0, 2), PC_B, (0, 0))
    model.chain_read_cycles.update({0, 2, 3})
    for cycle in range(6):
        model.cycle = cycle
        model.step_updates()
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
        for suffix, text in ((".stim", first[1]), (".exp", first[2])):
            path = CASES_DIR / (name + suffix)
            assert path.exists(), path
            assert path.read_text() == text, f"{path} differs from the generator"


def test_vector_files_parse():
    paths = sorted(CASES_DIR.glob("*.stim"))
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
