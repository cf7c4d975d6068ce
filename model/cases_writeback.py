"""Directed vector cases: streams that return in and just after the cycle of their write-back."""


def writeback_return():
    # gen_cases imports this module at its start, so Case is imported here, when the case is built
    from gen_cases import DEGREE, LEARN_WINDOW, QUIET, Case
    from tpf_model import QUIET_LIST, SLOTS

    case = Case("writeback_return",
                "a stream written back by an eviction returns 0 to 4 idle cycles after the evicting record")
    case.write(DEGREE, 8)
    case.write(LEARN_WINDOW, 0)

    # QUIET is longer than the whole training, so every stream leaves its entry by an eviction
    # that finds the quiet list full and none by a flush until the training has ended.
    quiet = 1500
    case.write(QUIET, quiet)
    probe = case.pc()
    pcs = []
    lines = []
    recent = []
    returns = []

    def new_stream():
        pcs.append(case.pc())
        lines.append([])
        return len(pcs) - 1

    # Slots and quiet list together hold the 16 most recently recorded streams, oldest first, so
    # a new stream writes back the least recent one.
    def record(gap, stream):
        written_back = None
        if stream in recent:
            recent.remove(stream)
        elif len(recent) == SLOTS + QUIET_LIST:
            written_back = recent.pop(0)
        recent.append(stream)
        lines[stream].append(case.line())
        case.miss(gap, lines[stream][-1], pcs[stream])
        return written_back

    # word 0 and one line of word 1 in each stream
    for _ in range(SLOTS + QUIET_LIST):
        stream = new_stream()
        for _ in range(4):
            record(3, stream)

    # A record in the cycle after the evicting one meets its stream in the write-back register,
    # while the register writes the stream's row. The returning stream itself evicts the next one.
    for gap in range(5):
        for _ in range(3):
            written_back = record(10, new_stream())
            record(gap, written_back)
            returns.append((written_back, len(lines[written_back]) - 1))

    # three returns in consecutive cycles, each of the stream that the record before wrote back
    written_back = record(10, new_stream())
    for _ in range(3):
        returned = written_back
        written_back = record(0, returned)
        returns.append((returned, len(lines[returned]) - 1))

    # every returning stream completes the word that its return went into
    for stream in dict.fromkeys(stream for stream, _ in returns):
        while len(lines[stream]) % 3:
            record(3, stream)

    # a probe miss on the first line of each of those words replays the rest of it
    triggers = dict.fromkeys(lines[stream][position - position % 3] for stream, position in returns)
    for number, line in enumerate(triggers):
        case.miss(quiet + 300 if number == 0 else 100, line, probe)
    return case


def flush_return():
    from gen_cases import DEGREE, LEARN_WINDOW, QUIET, Case

    case = Case("flush_return",
                "a stream flushed at QUIET returns from QUIET - 1 to QUIET + 3 idle cycles after its latest record")
    case.write(DEGREE, 8)
    case.write(LEARN_WINDOW, 0)
    quiet = 64
    case.write(QUIET, quiet)
    probe = case.pc()
    streams = []

    # A record QUIET + 1 cycles after the latest one meets the stream in the write-back register,
    # one at QUIET keeps it. Each trial waits until the stream before it has been flushed again,
    # so that no other stream expires near the flush under test.
    gap = 100
    for offset in range(-1, 4):
        for _ in range(3):
            pc = case.pc()
            lines = case.lines(3)
            case.misses(lines[:2], pc, gap=3, first_gap=gap)
            case.miss(quiet + offset, lines[2], pc)
            streams.append((pc, lines))
            gap = quiet + 20

    # the word {A, B, C} is in history whether or not {A, B, B} was written before it
    for number, (_, lines) in enumerate(streams):
        case.miss(300 if number == 0 else 100, lines[0], probe)
    return case
