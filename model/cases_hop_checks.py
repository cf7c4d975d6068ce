"""Directed vector cases: the checks that a hop must wait for or make."""


def stale_trigger_hop(spacing):
    # gen_cases imports this module at its start, so Case is imported here, when the case is built
    from gen_cases import DEGREE, LEARN_WINDOW, QUIET, Case

    when = "in the cycle after" if spacing == 1 else f"{spacing} cycles after"
    case = Case(f"stale_trigger_hop_{spacing}",
                f"a trigger on a stale index entry at the chain's end position, {when} a good one")
    case.write(DEGREE, 8)
    case.write(QUIET, 64)
    case.write(LEARN_WINDOW, 32)
    s, c = case.pc(), case.pc()
    s_lines = case.lines(24)
    line_l = case.line()
    c_lines = case.lines(6)
    line_y, line_x = s_lines[0], s_lines[9]

    # S fills words 0 to 7 at lap 0; only Y (word 0) and X (word 3) ask a lookup
    for number, line in enumerate(s_lines):
        if line in (line_y, line_x):
            case.miss(0, line, s)
        else:
            case.prefetch_hit(0, line, s)

    # L starts word 0 of lap 1 and C follows at once, so S's flush pads {L, L, L} and learns
    # S end (0,0) to C start (0,0)
    case.prefetch_hit(100, line_l, s)
    case.misses(c_lines, c, gap=0)

    # X triggers on word 3. Y's index entry still points at word 0, whose slot 0 is L in the
    # padded word and in {L, X, Y}, which Y's own record writes while its context starts.
    # Y's context must end on its check and never hop into C.
    case.miss(300, line_x, s)
    case.miss(spacing - 1, line_y, s)
    return case


def hop_into_swept_word():
    from gen_cases import DEGREE, LEARN_WINDOW, QUIET, Case

    case = Case("hop_into_swept_word",
                "A learns B, whose owner bits are 0 and whose word 0 is never written; A's replay ends at the hop")
    case.write(DEGREE, 8)
    case.write(QUIET, 24)
    case.write(LEARN_WINDOW, 32)
    a, probe = case.pc(), case.pc()

    # owner bits 0, as the sweep writes them into every word
    b = case.pc() & ~(0x7F << 7)
    a_lines, b_lines = case.lines(6), case.lines(2)

    # A fills words 0 and 1 and is flushed in cycle 30, learning A end (1,2) to B start (0,0).
    # B repeats B1 every 12 cycles, which appends nothing, so its word 0 stays partial.
    case.misses(a_lines, a, gap=0)
    case.misses(b_lines, b, gap=0)
    for _ in range(4):
        case.miss(11, b_lines[1], b)

    # the probe's miss on A0 comes 3 cycles after a repeat, and B goes on well past the hop
    case.miss(2, a_lines[0], probe)
    case.miss(8, b_lines[1], b)
    for _ in range(6):
        case.miss(11, b_lines[1], b)
    return case


def hop_into_start_word_of_swept_form():
    from gen_cases import DEGREE, Case

    case = Case("hop_into_start_word_of_swept_form",
                "B, owner bits 0, starts lap 1 with line 0, so its start word reads as swept; A's replay ends at the hop")
    case.write(DEGREE, 8)
    a, probe = case.pc(), case.pc()
    b = case.pc() & ~(0x7F << 7)
    b_lines, a_lines = case.lines(24), case.lines(3)
    case.sets.add(0)

    # B fills lap 0 and goes quiet. A records word 0, and B returns with line 0 at word 0 of
    # lap 1, so A's flush learns A end (0,2) to B start (0,0) and B's flush pads {0, 0, 0}.
    for line in b_lines:
        case.prefetch_hit(0, line, b)
    case.misses(a_lines, a, gap=0, first_gap=80)
    case.prefetch_hit(1, 0, b)

    case.miss(200, a_lines[0], probe)
    return case
