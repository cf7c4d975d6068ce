"""Directed vector case: trigger words that repeat their trigger line, offered by each context in turn."""


def trigger_word_contexts():
    # gen_cases imports this module at its start, so Case is imported here, when the case is built
    from gen_cases import DEGREE, TIMEOUT, Case

    case = Case("trigger_word_contexts",
                "contexts 0 to 7 in turn trigger on {L, L, L} and on {L, M, L}; the contexts below are held at DEGREE")
    case.write(DEGREE, 2)
    case.write(TIMEOUT, 4000)
    probe = case.pc()
    padded = [(case.pc(), case.line()) for _ in range(8)]
    repeated = [(case.pc(), case.lines(2)) for _ in range(8)]
    held = [(case.pc(), case.lines(6)) for _ in range(7)]

    # training
    # Each stream is flushed before the next one is allocated, so no chain is learned and no
    # trigger word hops. A stream of one line L goes quiet and writes {L, L, L}.
    for pc, line in padded:
        case.miss(100, line, pc)
    for pc, (line_l, line_m) in repeated:
        case.misses([line_l, line_m, line_l], pc, gap=3, first_gap=100)
    for pc, lines in held:
        case.misses(lines, pc, gap=3, first_gap=100)

    # triggers
    # A trigger takes the lowest free context. Each held stream sends DEGREE requests that are
    # never confirmed and keeps its context, so the next two trigger words go one context higher.
    # Both trigger-word contexts are freed at the unwritten word after their trigger word.
    gap = 300
    for number in range(8):
        case.miss(gap, padded[number][1], probe)
        case.miss(60, repeated[number][1][0], probe)
        gap = 60
        if number < 7:
            case.miss(gap, held[number][1][0], probe)
    return case
