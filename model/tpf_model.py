"""Transaction-level reference model of quartzsite_tpf, timed in core_clk cycles."""

from collections import deque
from dataclasses import dataclass, field, replace

LINE_BITS = 40
LINE_MASK = (1 << LINE_BITS) - 1
HASH_MASK = (1 << 22) - 1

SLOTS = 8
QUIET_LIST = 8
CONTEXTS = 8
CREDITS = 8
QUEUE_DEPTH = 4
CONFIDENCE_QUEUE = 2
HOP_LOG = 8

COUNTER_NAMES = (
    "RECORDS", "MISSES", "LOOKUP_HITS", "LOOKUP_DROPS",
    "INSERTS", "INSERT_DROPS", "HIST_WRITES", "HIST_DROPS",
    "CHAIN_LEARNS", "CHAIN_DROPS", "HOPS", "REQUESTS",
    "FILTER_DROPS", "FB_USED", "FB_UNUSED", "CONTEXTS",
)
EV = {name: index for index, name in enumerate(COUNTER_NAMES)}

REGISTER_RESET = {
    0x000: 0x3,
    0x004: 4,
    0x008: 64,
    0x00C: 32,
    0x010: 1024,
    0x014: 1,
}
REGISTER_MASK = {
    0x000: 0x3,
    0x004: 0xF,
    0x008: 0xFFFF,
    0x00C: 0xFFFF,
    0x010: 0xFFFF,
    0x014: 0x3,
}


@dataclass(frozen=True)
class Timing:
    """Pipeline latencies in core_clk cycles (a trigger in cycle 0 sends in cycle 7).

    These are assumptions, not the RTL's exact pipeline. The model is exact only
    where the outcome does not depend on them: records spaced so that no chain
    update queue fills and no two contexts compete for the arbiter. The history
    writer's queues and the index port follow the interface's exact rules, with
    lookups and inserts moving together when lookup and writer change.
    """

    lookup: int = 1           # record to index read
    trigger: int = 2          # index read to context allocation (cycle 3)
    first_offer: int = 2      # allocation to the first offer (cycle 5)
    send: int = 2             # offer to pf_valid (cycle 7)
    confirm: int = 1          # record to confirmation
    feedback: int = 1         # feedback record to confidence update
    chain_read: int = 2       # chain request to answer
    hop: int = 2              # hop to the successor's first offer
    advance: int = 1          # offer to the next position being known
    history_write: int = 1    # bank write to the word being seen by a replay read
    update: int = 3           # chain read-modify-write, read to write inclusive
    writer: int = 2           # record or flush to the history writer's queues, lookup + 1
    eager_next_word: bool = True   # read word w+1 when w becomes current
    credit_return: int = 6    # pf_valid to pf_credit at the pins
    credit_count: int = 2     # pf_credit to its use in pf_valid


def index_set(line):
    value = 0
    for shift in range(0, LINE_BITS, 8):
        value ^= (line >> shift) & 0xFF
    return value


def position_next(word, slot):
    if slot < 2:
        return word, slot + 1
    return (word + 1) % 8, 0


@dataclass
class StreamState:
    owner: int
    word: int = 0
    lap: int = 0
    partial: list = field(default_factory=list)
    last: int = None
    pending: bool = False     # lines added to the partial word since it was last written

    def tail(self):
        return self.word, len(self.partial)

    def end(self):
        if self.partial:
            return self.word, len(self.partial) - 1
        return (self.word - 1) % 8, 2


@dataclass
class ActiveStream:
    stream: int
    state: StreamState
    latest: int
    note: tuple = None        # (successor owner, start position, within LEARN_WINDOW)


@dataclass
class HistoryWord:
    lines: tuple
    owner_bits: int
    lap: int


SWEPT_WORD = HistoryWord((0, 0, 0), 0, 1)


@dataclass
class ChainEntry:
    pred: int
    end: tuple
    succ: int
    start: tuple
    conf: int


class Context:
    def __init__(self, number, cycle):
        self.number = number
        self.allocated = cycle
        self.last_confirm = cycle
        self.owner = 0
        self.lap = 0
        self.word = 0
        self.current = None
        self.next_word = None
        self.position = None
        self.chain = None
        self.chain_ready = 0
        self.chained = 0
        self.conf = 0
        self.unconfirmed = deque()
        self.dropped = 0           # offers dropped by the filter since its own last request
        self.offer = None          # position ready to offer
        self.offer_ready = 0
        self.move_ready = 0
        self.hop_pending = False

    @property
    def stream(self):
        return self.owner & 0x7F


class Model:
    def __init__(self, filter_depth=48, timing=None):
        self.filter_depth = filter_depth
        self.timing = timing or Timing()
        self.registers = dict(REGISTER_RESET)
        self.counters = [0] * len(COUNTER_NAMES)

        self.table = {}
        self.slots = []
        self.quiet = []
        self.history = {}
        self.index = [[None] * 256 for _ in range(4)]
        self.insert_way = 0
        self.chain = [[None] * 256 for _ in range(2)]
        self.hop_log = deque(maxlen=HOP_LOG)

        self.contexts = [None] * CONTEXTS
        self.arbiter_last = CONTEXTS - 1
        self.filter = deque()
        self.credits = CREDITS
        self.credit_returns = {}

        self.history_queue = deque()
        self.insert_queue = deque()
        self.arrivals = {}
        self.learn_queue = deque()
        self.confidence_queue = deque()
        self.update = None          # (queue, write cycle) of the update in flight
        self.prefer_confidence = False
        self.chain_read_cycles = set()
        self.flushed_this_cycle = False
        self.queued_now = []        # update queues that took an entry in this cycle
        self.pending = {}
        self.requests = []
        self.cycle = 0

    # configuration

    def write(self, address, data):
        if address == 0x01C:
            for index in range(len(self.counters)):
                if data >> index & 1:
                    self.counters[index] = 0
        elif address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def read(self, address):
        if address == 0x018:
            return 0x51545046
        if 0x040 <= address < 0x080 and address % 4 == 0:
            return self.counters[(address - 0x040) // 4] & 0xFFFFFFFF
        return self.registers.get(address, 0)

    @property
    def enable(self):
        return self.registers[0x000] & 1

    @property
    def chain_enable(self):
        return self.registers[0x000] >> 1 & 1

    @property
    def degree(self):
        value = self.registers[0x004]
        return 1 if value == 0 else min(value, 8)

    @property
    def quiet_cycles(self):
        return max(self.registers[0x008], 1)

    @property
    def learn_window(self):
        return self.registers[0x00C]

    @property
    def timeout(self):
        return max(self.registers[0x010], 1)

    @property
    def conf_min(self):
        return self.registers[0x014]

    def count(self, name):
        self.counters[EV[name]] += 1

    def schedule(self, cycle, action, *args):
        self.pending.setdefault(cycle, []).append((action, args))

    # history and index

    def history_word(self, stream, word):
        return self.history.get((stream, word), SWEPT_WORD)

    def queue_word(self, stream, state):
        """Send the partial word, padded with its last line, to the history writer.

        Only a full word moves the tail. A padded word stays partial, so later lines complete it
        and it is written and inserted again.
        """
        lines = tuple(state.partial + [state.partial[-1]] * (3 - len(state.partial)))
        owner_bits = state.owner >> 7 & 0x7F
        full = len(state.partial) == 3
        word = (stream, state.word, HistoryWord(lines, owner_bits, state.lap), state.owner)
        self.arrivals.setdefault(self.cycle + self.timing.writer, []).append((not full, word))
        state.pending = False
        if not full:
            return
        state.partial = []
        state.word += 1
        if state.word == 8:
            state.word = 0
            state.lap ^= 1

    def take_arrivals(self):
        """Words that reach the history writer in this cycle, the full word ahead of the padded one.

        Both queues hold 4. Their heads left earlier in the cycle, so a word that finds 4 still
        queued is dropped, and its insert likewise.
        """
        for _, (stream, word, content, owner) in sorted(self.arrivals.pop(self.cycle, []), key=lambda item: item[0]):
            if len(self.history_queue) >= QUEUE_DEPTH:
                self.count("HIST_DROPS")
            else:
                self.history_queue.append((stream, word, content))
            if len(self.insert_queue) >= QUEUE_DEPTH:
                self.count("INSERT_DROPS")
            else:
                self.insert_queue.append((content.lines[0], owner, word))

    def lookup(self, line):
        line_set = index_set(line)
        for way in range(4):
            entry = self.index[way][line_set]
            if entry is not None and entry[0] == line >> 8:
                return entry[1], entry[2]
        return None

    def index_port(self, lookup_line):
        # an insert takes the index when no lookup wants it, or a lookup's cycle when the queue is full
        urgent = len(self.insert_queue) >= QUEUE_DEPTH
        if lookup_line is not None and not urgent:
            hit = self.lookup(lookup_line)
            if hit is not None:
                self.count("LOOKUP_HITS")
                self.schedule(self.cycle + self.timing.trigger, self.trigger, lookup_line, hit[0], hit[1])
            return
        if lookup_line is not None:
            self.count("LOOKUP_DROPS")
        if self.insert_queue:
            line, owner, word = self.insert_queue.popleft()
            self.index[self.insert_way][index_set(line)] = (line >> 8, owner, word)
            self.insert_way = (self.insert_way + 1) % 4
            self.count("INSERTS")

    # training front end

    def record(self, data):
        line = data >> 24 & LINE_MASK
        pc = data >> 2 & HASH_MASK
        hit = data >> 1 & 1
        prefetch_hit = data & 1
        if hit and not prefetch_hit:
            return
        self.count("RECORDS")
        if not hit:
            self.count("MISSES")
            self.schedule(self.cycle + self.timing.lookup, self.index_lookup, line)
        if prefetch_hit:
            self.schedule(self.cycle + self.timing.confirm, self.confirm, pc & 0x7F, self.cycle)

        stream = pc & 0x7F
        slot = next((entry for entry in self.slots if entry.stream == stream), None)
        if slot is None:
            slot = self.allocate(stream, pc)
        elif slot.state.owner != pc:
            slot.state = StreamState(pc)
            self.note_allocation(pc, slot)
        slot.latest = self.cycle
        slot.note = None

        state = slot.state
        if line == state.last:
            return
        state.partial.append(line)
        state.last = line
        state.pending = True
        if len(state.partial) == 3:
            self.queue_word(stream, state)

    def allocate(self, stream, pc):
        returning = next((entry for entry in self.quiet if entry.stream == stream), None)
        if returning is not None:
            self.quiet.remove(returning)
            state = returning.state
        elif stream in self.table:
            state = replace(self.table[stream], partial=list(self.table[stream].partial))
        else:
            state = StreamState(pc)
        if state.owner != pc:
            state = StreamState(pc)

        self.note_allocation(pc, None, state.tail())

        if len(self.slots) >= SLOTS:
            victim = min(self.slots, key=lambda entry: entry.latest)
            if victim is self.next_flush():
                self.flush(victim)
                self.flushed_this_cycle = True
            else:
                self.slots.remove(victim)
                if len(self.quiet) >= QUIET_LIST:
                    oldest = self.quiet[0]
                    if self.expired(oldest):
                        self.flush(oldest)
                    else:
                        # written back unflushed: the partial word stays, the noted successor is lost
                        self.quiet.remove(oldest)
                        self.table[oldest.stream] = oldest.state
                self.quiet.append(victim)
        slot = ActiveStream(stream, state, self.cycle)
        self.slots.append(slot)
        return slot

    def note_allocation(self, pc, own_entry, start=(0, 0)):
        # Every active or quiet stream without a note notes the newcomer, the one it displaces
        # included. LEARN_WINDOW is compared here, so a later write to it leaves the note as it is.
        for entry in self.slots + self.quiet:
            if entry is not own_entry and entry.note is None and entry.latest < self.cycle:
                entry.note = (pc, start, self.cycle - entry.latest <= self.learn_window)

    def expired(self, entry):
        return self.cycle - entry.latest >= self.quiet_cycles

    def next_flush(self):
        """The entry that leaves this cycle: the expired one with the oldest latest record."""
        expired = [entry for entry in self.slots + self.quiet if self.expired(entry)]
        return min(expired, key=lambda entry: entry.latest) if expired else None

    def flush(self, entry):
        state = entry.state
        if entry.note is not None and entry.note[2]:
            self.queue_learn(state.owner, state.end(), entry.note[0], entry.note[1])
        if state.pending:
            self.queue_word(entry.stream, state)
        self.table[entry.stream] = state
        if entry in self.slots:
            self.slots.remove(entry)
        else:
            self.quiet.remove(entry)

    def flush_quiet(self):
        # at most one entry leaves a cycle
        entry = self.next_flush()
        if entry is not None and not self.flushed_this_cycle:
            self.flush(entry)

    def drain_history(self):
        # one word a cycle, which a replay sees history_write - 1 cycles after the write
        if self.history_queue:
            stream, word, content = self.history_queue.popleft()
            if self.timing.history_write > 1:
                self.schedule(self.cycle + self.timing.history_write - 1, self.write_history, stream, word, content)
            else:
                self.write_history(stream, word, content)
            self.count("HIST_WRITES")

    def write_history(self, stream, word, content):
        self.history[(stream, word)] = content

    # chain table

    def queue_learn(self, pred, end, succ, start):
        if len(self.learn_queue) >= QUEUE_DEPTH:
            self.count("CHAIN_DROPS")
        else:
            self.learn_queue.append((pred, end, succ, start))
            self.queued_now.append(self.learn_queue)

    def update_ready(self, queue):
        # a request is read at the earliest in the cycle after it was queued, so one that finds
        # the table idle is written 3 cycles after it arrived
        return len(queue) > sum(1 for other in self.queued_now if other is queue)

    def step_updates(self):
        """One read-modify-write at a time, in cycles without a chain read; the queues take turns."""
        if self.update is None:
            learn_ready = self.update_ready(self.learn_queue)
            confidence_ready = self.update_ready(self.confidence_queue)
            if self.cycle in self.chain_read_cycles or not (learn_ready or confidence_ready):
                return
            use_confidence = confidence_ready and (not learn_ready or self.prefer_confidence)
            self.prefer_confidence = not use_confidence
            self.update = (self.confidence_queue if use_confidence else self.learn_queue,
                           self.cycle + self.timing.update - 1)
            return
        queue, write_cycle = self.update
        if self.cycle < write_cycle or self.cycle in self.chain_read_cycles:
            return
        self.update = None
        if queue is self.learn_queue:
            self.apply_learn()
        else:
            self.apply_confidence()

    def apply_confidence(self):
        stream, chain_set, way, used = self.confidence_queue.popleft()
        entry = self.chain[way][chain_set]
        if entry is None or entry.succ & 0x7F != stream:
            return
        entry.conf = min(entry.conf + 1, 3) if used else max(entry.conf - 1, 0)

    def apply_learn(self):
        if not self.learn_queue:
            return
        pred, end, succ, start = self.learn_queue.popleft()
        self.count("CHAIN_LEARNS")
        ways = self.chain
        chain_set = pred & 0xFF
        for way in range(2):
            entry = ways[way][chain_set]
            if entry is not None and entry.pred == pred and entry.succ == succ:
                entry.end = end
                entry.start = start
                return
        for way in range(2):
            if ways[way][chain_set] is None:
                ways[way][chain_set] = ChainEntry(pred, end, succ, start, 1)
                return
        weaker = 0 if ways[0][chain_set].conf <= ways[1][chain_set].conf else 1
        if ways[weaker][chain_set].conf <= 1:
            ways[weaker][chain_set] = ChainEntry(pred, end, succ, start, 1)
        else:
            ways[weaker][chain_set].conf -= 1

    def select(self, owner):
        chain_set = owner & 0xFF
        best = None
        for way in range(2):
            entry = self.chain[way][chain_set]
            if entry is None or entry.pred != owner or entry.conf < self.conf_min:
                continue
            if best is None or entry.conf > best[0].conf:
                best = (replace(entry), chain_set, way)
        return best

    def feedback(self, data):
        used = data & 1
        stream = data >> 1 & 0x7F
        self.count("FB_USED" if used else "FB_UNUSED")
        # a used hop keeps its place in the log until 8 newer hops push it out
        for position in range(len(self.hop_log) - 1, -1, -1):
            hop = self.hop_log[position]
            if hop is None or hop[0] != stream:
                continue
            self.hop_log[position] = None
            if len(self.confidence_queue) >= CONFIDENCE_QUEUE:
                self.count("CHAIN_DROPS")
            else:
                self.confidence_queue.append((stream, hop[1], hop[2], used))
                self.queued_now.append(self.confidence_queue)
            return

    # replay

    def index_lookup(self, line):
        self.lookup_line = line

    def trigger(self, line, owner, word):
        if not self.enable:
            return
        stream = owner & 0x7F
        for context in self.contexts:
            if context is not None and context.offer is not None and context.offer[0] == stream and context.offer[1][0] == word:
                return
        free = [number for number, context in enumerate(self.contexts) if context is None]
        if free:
            number = free[0]
        else:
            number = min(range(CONTEXTS), key=lambda n: self.contexts[n].allocated)
        context = Context(number, self.cycle)
        self.contexts[number] = context
        self.count("CONTEXTS")

        content = self.history_word(stream, word)
        if content.lines[0] != line or content.owner_bits != owner >> 7 & 0x7F:
            self.contexts[number] = None
            return
        context.owner = owner
        context.lap = content.lap
        context.word = word
        context.current = content
        context.position = (word, 0)
        self.fetch_next(context)
        self.read_chain(context)
        context.move_ready = self.cycle + self.timing.first_offer - 1
        context.offer_ready = self.cycle + self.timing.first_offer
        context.offer = (stream, (word, 0), None)

    def fetch_next(self, context):
        if self.timing.eager_next_word:
            context.next_word = self.history_word(context.stream, (context.word + 1) % 8)
        else:
            context.next_word = None

    def read_chain(self, context):
        self.chain_read_cycles.add(self.cycle)
        context.chain = self.select(context.owner)
        context.chain_ready = self.cycle + self.timing.chain_read

    def confirm(self, stream, accepted):
        # a record accepted in cycle r sees only requests whose pf_valid was in cycle r or earlier
        for context in self.contexts:
            if context is None:
                continue
            held = next((request for request in context.unconfirmed if request[0] == stream), None)
            if held is not None and held[1] <= accepted:
                context.unconfirmed.remove(held)
                context.last_confirm = self.cycle

    def move(self, context):
        """Find the position after the one last offered; False when the stream ends."""
        if self.cycle < context.chain_ready:
            return True
        word, slot = context.position
        if context.chain is not None and self.chain_enable and context.chain[0].end == (word, slot):
            entry, chain_set, way = context.chain
            successor = entry.succ
            start_word, start_slot = entry.start
            content = self.history_word(successor & 0x7F, start_word)
            self.count("HOPS")
            self.hop_log.append((successor & 0x7F, chain_set, way))

            # The start word's lap is taken as it is, so a word that the sweep wrote would pass
            # for any successor with owner bits 0. A start word of that form ends the walk.
            if content.owner_bits != successor >> 7 & 0x7F:
                return False
            if content.lap == SWEPT_WORD.lap and content.lines[0] == SWEPT_WORD.lines[0]:
                return False
            context.owner = successor
            context.lap = content.lap
            context.word = start_word
            context.current = content
            context.chained = 1
            context.conf = entry.conf
            self.fetch_next(context)
            self.read_chain(context)
            context.offer = (successor & 0x7F, (start_word, start_slot), content.lines[start_slot])
            context.offer_ready = self.cycle + self.timing.hop
            return True

        if slot < 2:
            context.offer = (context.stream, (word, slot + 1), context.current.lines[slot + 1])
            context.offer_ready = max(context.offer_ready, self.cycle)
            return True

        following = (word + 1) % 8
        content = context.next_word
        if content is None:
            content = self.history_word(context.stream, following)
        lap = context.lap ^ 1 if following == 0 else context.lap
        if content.owner_bits != context.owner >> 7 & 0x7F or content.lap != lap:
            return False
        context.lap = lap
        context.word = following
        context.current = content
        self.fetch_next(context)
        context.offer = (context.stream, (following, 0), content.lines[0])
        context.offer_ready = max(context.offer_ready, self.cycle)
        return True

    def step_contexts(self):
        for number, context in enumerate(self.contexts):
            if context is None:
                continue
            if not self.enable or self.cycle - context.last_confirm > self.timeout:
                self.contexts[number] = None
                continue
            if context.offer is not None and context.offer[2] is None and self.cycle >= context.move_ready:
                if not self.move(context):
                    self.contexts[number] = None

    def arbitrate(self):
        if self.credits == 0:
            return
        for step in range(1, CONTEXTS + 1):
            number = (self.arbiter_last + step) % CONTEXTS
            context = self.contexts[number]
            if context is None or context.offer is None or context.offer[2] is None:
                continue
            if self.cycle < context.offer_ready or len(context.unconfirmed) >= self.degree:
                continue
            self.arbiter_last = number
            stream, position, line = context.offer
            context.position = position
            context.offer = (stream, position, None)
            context.move_ready = self.cycle + self.timing.advance
            if line in self.filter:
                self.count("FILTER_DROPS")
                context.dropped += 1
                if context.dropped >= self.filter_depth:
                    self.contexts[number] = None
                return
            context.dropped = 0
            self.filter.append(line)
            if len(self.filter) > self.filter_depth:
                self.filter.popleft()
            self.credits -= 1
            sent = self.cycle + self.timing.send
            context.unconfirmed.append((stream, sent))
            back = sent + self.timing.credit_return + self.timing.credit_count - self.timing.send
            self.credit_returns[back] = self.credit_returns.get(back, 0) + 1
            data = line << 10 | stream << 3 | context.chained << 2 | (context.conf if context.chained else 0)
            self.requests.append((sent, data))
            self.count("REQUESTS")
            return

    # main loop

    def busy(self):
        return bool(self.slots or self.quiet or self.history_queue or self.insert_queue or self.arrivals
                    or self.learn_queue or self.confidence_queue or self.update is not None
                    or any(key >= self.cycle for key in self.pending))

    def run(self, events, drain=2000):
        """Play (cycle, kind, value) events; kind is 'T' or 'F'. Returns the requests."""
        by_cycle = {}
        for cycle, kind, value in events:
            by_cycle.setdefault(cycle, []).append((kind, value))
        last = max(by_cycle) if by_cycle else 0
        self.cycle = 0
        while self.cycle <= last + drain:
            self.lookup_line = None
            self.flushed_this_cycle = False
            self.queued_now = []
            for action, args in self.pending.pop(self.cycle, []):
                action(*args)
            self.credits += self.credit_returns.pop(self.cycle, 0)
            for kind, value in by_cycle.get(self.cycle, []):
                if kind == "T":
                    self.record(value)
                else:
                    self.schedule(self.cycle + self.timing.feedback, self.feedback, value)
            self.index_port(self.lookup_line)
            self.flush_quiet()
            self.drain_history()
            self.take_arrivals()
            self.step_contexts()
            self.arbitrate()
            self.step_updates()
            self.cycle += 1
        if self.busy():
            raise RuntimeError("model still busy after the drain")
        return [data for _, data in sorted(self.requests)]


def train_record(line, pc, hit=0, prefetch_hit=0):
    return (line & LINE_MASK) << 24 | (pc & HASH_MASK) << 2 | hit << 1 | prefetch_hit


def feedback_record(line, stream, used):
    return (line & LINE_MASK) << 8 | (stream & 0x7F) << 1 | used


def request_fields(data):
    return {
        "line": data >> 10 & LINE_MASK,
        "stream": data >> 3 & 0x7F,
        "chained": data >> 2 & 1,
        "conf": data & 3,
    }
