Specification
=============

Quartzsite-TPF (``quartzsite_tpf``) is the temporal prefetcher of one core's
L2 controller. It watches the L2's access stream, keeps each program
counter's misses as a stream in a history buffer, and when a miss repeats a
line that it has seen before, it sends the lines that followed that line last
time as prefetch requests. Where one stream usually follows another, a chain
table lets the replay run on into the next stream, so replay follows
interleaved program phases. The chip carries 96 of these blocks, one per L2.

The block is built flat in ASAP7 with about 45,000 standard cells and twelve
SRAM macros. ``core_clk`` runs at 850 MHz (1.176 ns) at the SS corner (0.63 V,
100 C). Because the design is flat, its own timing is its flat timing and no
budget is split with a lower level. A second speed grade runs ``core_clk`` at
1.000 ns (see 1 GHz speed grade). A compact derivative puts the metal-only
revision's function in a smaller outline (see Compact derivative).

What is seen at the ports and registers, to the level a testbench needs, is in
:doc:`interface`. What the chip must provide is in :doc:`integration`. How the
units talk to each other is in :doc:`microarchitecture`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Contents
   * - Training front end
     - core_clk
     - input register, stream table (two 128x64 register files), 8 active
       stream slots, a quiet list of 8 evicted streams, quiet detection,
       chain learning
   * - History writer
     - core_clk
     - word assembly in the slots, history write queue (4 words), index
       insert queue (4)
   * - Index table
     - core_clk
     - 4 ways of 256 sets (256x64 each), lookup and insert pipeline
   * - History buffer
     - core_clk
     - 4 banks (256x128 each), bank arbiter in which writes win
   * - Chain table
     - core_clk
     - 2 ways of 256 sets (256x64 each), next-stream selector, learning
       queue, confidence updates, log of the last 8 hops
   * - Replay engine
     - core_clk
     - 8 contexts, issue arbiter
   * - Issue filter
     - core_clk
     - ``FILTER_DEPTH`` recent line addresses (48)
   * - Request port
     - core_clk
     - output registers and the credit counter (8 credits)
   * - Register block
     - core_clk
     - configuration and 16 event counters
   * - Register bridge
     - fabric_clk
     - AHB-Lite slave and the request and acknowledge handshake to the
       register block

Data and units
--------------

A line address is 40 bits, the physical address of a cache line. Time is
counted in ``core_clk`` cycles everywhere in the core domain, including the
``QUIET``, ``LEARN_WINDOW`` and ``TIMEOUT`` registers.

A stream is one stream-table entry, numbered by PC hash[6:0], so there are 128
streams. Its owner is the full 22-bit PC hash that allocated it. Every stream
owns a fixed region of 8 history words, and each word holds three line
addresses, so a stream keeps its latest 24 lines in a circle. A history
position is 5 bits, ``{word[2:0], slot[1:0]}`` with slot 0 to 2, written
(w,s) below. A stream writes its words in order and wraps from word 7 to
word 0. Each word carries a lap bit, which a new stream's first pass writes as
0 and which flips at every wrap. The sweep after a core reset writes lap 1
into every word, the opposite of a new stream's first lap. A walk checks the
lap of every word it enters. A hop takes the lap of the successor's start
word, so it ends instead on a start word of the sweep's form, lap 1 with line
0 in slot 0. A replay therefore stops at any word that has not been written
since the reset. The history word has no spare bit to mark a swept word, so a
real start word of that form also ends the hop, whatever the successor's
owner bits: line 0 recorded first in a word on any pass of its stream that
writes lap 1 (the second, the fourth and so on). Only the hop is lost.

.. list-table:: Port records
   :header-rows: 1
   :widths: 20 80

   * - Record
     - Fields
   * - ``train_data`` (64)
     - [63:24] line address, [23:2] PC hash, [1] hit, [0] prefetch hit
   * - ``fb_data`` (48)
     - [47:8] line address, [7:1] stream, [0] used (0 means evicted unused)
   * - ``pf_data`` (50)
     - [49:10] line address, [9:3] stream, [2] chained, [1:0] chain
       confidence

The table words (history, index, chain and stream table) are laid out in
:doc:`microarchitecture`. The index set of a line is the XOR of its five
bytes, and its tag is line[39:8], so a tag and set together name exactly one
line. The chain set of a stream is its owner's PC hash[7:0].

Operation
---------

Training
~~~~~~~~

Records with hit = 0 (demand misses) or prefetch hit = 1 train. Records with
hit = 1 and prefetch hit = 0 are ignored. A training record is appended to
its stream's history, and in addition a demand miss looks up the index and a
prefetch hit confirms a request (both are described below).

The front end reads the stream table in cycle 1 and searches the 8 active
slots at the same time. A stream that is not in a slot claims a free slot, or
else the least recently used one, in that same cycle, so a record of the same
stream in the next cycle already finds it. The stream it displaces moves to
the quiet list with its state, its partial word, its noted successor and the
time of its latest record. A stream found in the quiet list returns from
there to a slot.

A stream in a slot appends its line at its tail position. A full word goes to
the history write queue, and its first line, with the owner and word, to the
index insert queue. A line equal to the last line recorded for the stream is
not appended, even after a flush or a return from the quiet list (the record
still counts, looks up and confirms). A record whose PC
hash[21:7] differs from the owner of its stream takes the stream over as a new
stream: the old owner's partial word is dropped and the new owner starts at
(0,0) with lap 0.

Quiet streams and chain learning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot and quiet-list entry notes the first stream allocated after its own
latest record (allocated means that it claimed a slot or was taken over by a
new owner), with that stream's
start position (where it will record its next line, as the stream table
has it then) and the time. A
new record of the stream clears its note. A stream that sees no record for
``QUIET`` cycles, in a slot or in the quiet list, is flushed, one stream a
cycle and the oldest first:

* if its noted successor was allocated at most ``LEARN_WINDOW`` cycles after
  the stream's latest record, the transition (this owner, its end position,
  the successor's owner and its start position) is sent to the chain
  table to be learned, where the end position is that of the stream's last
  appended line. ``LEARN_WINDOW`` is compared when the successor is noted,
  so a write between the note and the flush does not apply to that stream;
* its partial word, if it has gained a line since it was last written, is
  padded with its last line ({L, L, L} for one line, {first, last, last} for
  two) and written to history, and its first line is inserted into the
  index;
* its state is written back to the stream table and the slot or entry is
  freed.

The tail does not move at a flush. The partial word stays in the stream's
state, so later lines complete the same word, which is then written and
inserted again. We keep the tail because a stream that goes quiet often
would otherwise spend a history word at every flush and break its replay
into padded fragments. The start position noted for a successor is where
the successor will record its next line, so it can lie inside a padded
word. The
index then holds two entries for the word's first line, both pointing at the
same word, which is harmless. An empty partial word is not written, and
neither is one that has not changed since the last flush.

When an eviction finds the quiet list full, the list's oldest entry is
written back to the stream table without a flush (or flushed, if it has
already expired). Its partial word stays in the table entry, its noted
successor is lost, and it takes no part in learning until it returns.

The chain table learns by read-modify-write. If a way already holds the same
predecessor and successor, its end and start positions are overwritten and
its confidence is kept. Otherwise an invalid way takes the entry at
confidence 1, lower way first. Otherwise the way with the lower confidence
(way 0 on a tie) is replaced at confidence 1 if its confidence is at most 1,
and is lowered by one if it is higher, in which case the new transition is not
written.

Triggers and replay
~~~~~~~~~~~~~~~~~~~

Every demand miss looks up the index. Where several ways hit, the lowest way
wins. A hit (a trigger) allocates a free context, or else the one allocated
longest ago, unless a context already replays that stream and word. Nothing is
allocated while ``CTRL.ENABLE`` is 0.

The context reads the trigger word and ends at once if slot 0 differs from the
trigger line or the word's owner bits (PC hash[13:7]) differ from the
trigger's owner. It then sends nothing and takes no hop, whether the word's
read or the chain answer arrives first. Otherwise it takes the word's lap and
offers the following positions in order, starting at slot 1 of the trigger
word. Each following word must have the same owner bits and the same lap, or
the opposite lap when the walk wraps from word 7 to word 0. The first word
that fails ends the stream.

When a context starts, and again after each hop, it reads the chain entry of
the stream it replays. The selector takes a valid way whose predecessor
matches the full owner hash and whose confidence is at least ``CONF_MIN``,
the higher confidence first and way 0 on a tie. When the context has offered
the selected entry's end position (or, when the trigger position is the end
position, once the trigger word has passed its check), and
``CTRL.CHAIN_ENABLE`` is 1, it hops. It continues at the successor's start
position, which is offered next if its word has the successor's owner bits
and is not a word of the sweep's form (lap 1 with line 0 in slot 0). The
context takes that word's lap. Otherwise the hop is still counted and logged,
and the context then ends. Requests after a hop carry
chained = 1 and the confidence of the entry that was read. A context without
a selected entry replays its own stream until the stream ends.

A context keeps at most ``DEGREE`` requests unconfirmed, and each request is
held with its stream. A training record with prefetch hit = 1 from stream
``s`` confirms the oldest unconfirmed request of stream ``s`` in every context
that holds one, whichever stream that context replays now. A context that
holds ``DEGREE`` unconfirmed requests offers nothing until a confirmation lets
it offer again. It meanwhile skips no filtered position and reaches no new end
position, and ``TIMEOUT`` can free it first.

A context is freed when its stream ends without a hop, when the filter has
dropped 48 of its offers in a row (``FILTER_DEPTH``) with no request of its
own sent in between, when ``TIMEOUT`` cycles pass without a confirmation, or
when ``CTRL.ENABLE`` is cleared. Each request that the context sends starts
the count of dropped offers again, and the count does not change while
``DEGREE`` keeps the context from offering. ``TIMEOUT`` is loaded into the
context at its allocation and at each confirmation and counted from there, so
a write applies from a context's next allocation or confirmation.

Issue
~~~~~

The issue arbiter takes one offered position a cycle, round-robin over the
contexts, into the issue register. The filter drops it if its line equals one
of the last ``FILTER_DEPTH`` requests sent. Otherwise it is sent when a
credit is left, and its line then enters the filter (the oldest leaving).
Without a credit the position waits in the issue register and is compared
with the filter again in every cycle, while the arbiter takes nothing else.
A dropped position costs the context no ``DEGREE`` budget, but it counts
toward the 48 dropped offers that end the context. The L2 returns one
credit per request on ``pf_credit``.

In the functional revision ``quartzsite_tpf_eco2`` the filter also drops a
position of a context's trigger word whose line equals the trigger line (see
Functional revision below). Release 1.0 sends it.

Feedback
~~~~~~~~

The chain unit keeps its last 8 hops (successor stream, set, way) apart from
the contexts, because feedback for a prefetched line can arrive long after its
context is gone. A feedback record for stream ``s`` finds the newest logged
hop into ``s`` that has not been used, marks it used, and raises the entry's
confidence (used = 1) or lowers it (used = 0), saturating at 3 and 0. The
entry is changed only if its way is still valid and its successor's
hash[6:0] is still ``s``, because the way may have been replaced since the
hop. Feedback that finds no hop, or a way that no longer matches, changes
nothing.

Special cases
-------------

Load beyond the budget
~~~~~~~~~~~~~~~~~~~~~~

``train_ready`` is high in every cycle outside reset and the sweep, and
nothing inside stalls the port. Work that finds its queue full is dropped and
counted: history writes, index inserts and chain updates. The index needs one
lookup per demand miss and one insert per three appended lines and per
flush, which is more than one access a cycle when every record misses. An
insert takes the macros in a cycle without a lookup. While the insert queue is full, the insert takes
the next lookup's cycle, and that lookup is dropped and counted. In sustained
replay most records are prefetch hits, which need no lookup, so the index has
room. History writes come once per three appended lines and at most once per
flush, so four banks leave reads ample room.

The chain table makes one read-modify-write at a time, of at least 3 cycles,
and only in cycles in which no context reads it. Learning requests wait in a
queue of 4 and confidence updates in a queue of 2. Quiet flushes come at most
one a cycle, so a burst of phase changes faster than one every 3 cycles can
overflow the learning queue, and the requests that are lost are counted.

Register changes
~~~~~~~~~~~~~~~~

Configuration takes effect in the cycle after the register block writes it,
with two exceptions. ``LEARN_WINDOW`` is compared when a stream notes its
successor, and ``TIMEOUT`` when a context is allocated or confirmed (see
Quiet streams and chain learning, and Triggers and replay). Clearing
``CTRL.ENABLE`` frees every context at once. A context already running keeps
the chain entry that it read.

Known weaknesses
~~~~~~~~~~~~~~~~

These follow from the design as built and are left as they are.

* Owner bits alias. A history word carries only PC hash[13:7] of its owner, so
  a context that walks into a word written by another stream with the same 7
  bits takes it as its own. It then offers that stream's lines until a word
  fails the check, which costs useless prefetches and request bandwidth but no
  wrong data, since a prefetch only warms the L2.
* The index keeps older copies. An insert does not remove an earlier entry of
  the same line in another way, and the lowest way wins a lookup, so a trigger
  can start from the older position and replay what followed the line then,
  until that way is overwritten. The effect is stale prefetches after a stream
  has changed its path.
* Chain updates can wait without bound. Context reads of the chain table go
  first, so reads that never pause hold an update back, and learning requests
  or confidence updates that arrive meanwhile are dropped and counted in
  ``CHAIN_DROPS``. The bench runs lose none this way (see Chain updates).
* A padded word can re-request its trigger line. A stream flushed with one
  line L in its partial word writes {L, L, L} and inserts L, so a later miss
  on L triggers on that word and offers slot 1, which is L itself. That request
  is for the line that the demand miss is already fetching, and the issue
  filter drops the repeat in slot 2 and counts it in ``FILTER_DROPS``. The cost
  is one wasted request and credit for such a trigger. The functional revision
  drops that position too.
* In the functional revision, a trigger line seen again after the trigger
  word is still requested. A stream that returns to its trigger line within
  the replayed words (a loop of a few lines), a hop back into the trigger
  word, or a hop into a successor whose words hold that line sends it as 1.0
  does. Keeping each context's trigger line for its whole walk would need 40
  flip-flops and a 40-bit compare in each context, and a line met again a
  loop later is often a useful prefetch.
* In the functional revision, a dropped trigger-line position does not enter
  the filter, so another context that walks into the same padded word sends
  the line (once, as 1.0 does).
* In release 1.0, a request for the trigger line can take a later request's
  confirmation, since confirmations go to the oldest request of the stream.
  At ``DEGREE`` 1 the next line of the stream then waits longer.

Functional revision
~~~~~~~~~~~~~~~~~~~

The revision ``quartzsite_tpf_eco2`` is made from the floorplan revision's
routed layout and changes one rule: a context sends no request for its own
trigger line while it offers its trigger word. Release 1.0 offers slots 1 and
2 of the trigger word whatever they hold.

Each context keeps a trigger-word flag. It is set at allocation and cleared
when the walk moves to the following word or hops. While it is set the
context's current buffer is buffer 0, whose slot 0 is the trigger line (the
trigger check compares them before any offer), and only slots 1 and 2 are
offered, so no copy of the line is kept. The context compares its offered
slot with slot 0 from registers, and the issue arbiter selects the granted
context's result into one more bit of the issue register, as it does the
chained bit. The engine treats that bit as a filter hit, so the position is
dropped, counted in ``FILTER_DROPS``, and costs no request, credit or
``DEGREE`` budget.

The two 40-bit compares of a context work in parallel with the round-robin
grant, so only the grant's select of one bit lies on the arbiter's late path.
The bit then joins the filter hit in one OR gate ahead of the drop and the
request port's load. The filter is written on a load alone, as in 1.0. The
revision's cost in cells and its timing are given in its round record
(runs/eco2_1.rst). The first request after a trigger keeps its latency of 7
cycles where slot 1 of the trigger word is sent, since the compare adds no
cycle. Where every offered position of the trigger word repeats the trigger
line ({L, L, L}), the first request is the next word's or the successor's,
which 1.0 sends no sooner, and the padded word costs one issue cycle a slot
and no request. Worked cases are in :doc:`interface`, section Trigger-line
drops in the functional revision.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

The revision ``quartzsite_tpf_eco3`` is made from the functional revision's
routed layout by a change of metal alone, with the spare cells that the base
places (see Spare cells). It adds one control bit, ``CTRL.TRIGGER_REPEAT``
(bit 2 of ``CTRL``, reset 0). With the bit 0 the block behaves exactly as the
functional revision. With the bit 1 the trigger-word positions that repeat the
trigger line are offered to the filter as in release 1.0, so the functional
revision's rule can be switched off in the field. The bit is there because the
rule trades a request that duplicates a demand miss against a prefetch that
the L2 might still use, for example where the demand miss is dropped or
retried, and only the chip's own workloads can show which costs more. If they
show that the rule loses useful prefetches, the bit restores 1.0's behaviour
in silicon made from the revision's masks.

The bit gates the issue register's trigger-line bit ahead of the OR with the
filter hit, so the engine sees ``issue_trig`` only while the bit is 0. The
issue register holds a position until it is loaded or dropped, and the bit's
value in the cycle in which a position leaves decides its fate, so a write
reaches a context that is already inside its trigger word from the cycle
after the register block writes it (see Register changes). The bit is a register of the register
block on ``core_clk``, reset synchronously by the core reset like the other
configuration registers, and ``CTRL`` reads it back in bit 2. In the layout it
is a spare scan flip-flop that joins an existing scan chain, and its logic is
built from spare gates. The round record gives the cells and wires used.

The layouts of release 1.1 have no spare cells. Release 1.2 places them in the
base, so all its levels have new base layers against 1.1, and the metal-only
revision shares every base layer and the masks M1, M6 to M9 and V5 to V8 with
release 1.2's functional revision.

Latency
-------

.. list-table:: A trigger without contention
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - record accepted on the port
   * - 1
     - index set and stream table address presented
   * - 2
     - index data, tag compare over 4 ways, hit registered
   * - 3
     - context allocated, history bank address presented
   * - 4
     - history word read, owner and slot 0 checked, word loaded into the
       context
   * - 5
     - issue arbiter selects the context's slot 1
   * - 6
     - filter compare and credit check, output register loaded
   * - 7
     - ``pf_valid`` high with the first request

The limit is 8 cycles (``FIGURE first_prefetch_cycles``), so the plan keeps
one cycle of margin.

Throughput
----------

The block takes one training record and sends one prefetch request a cycle,
sustained (``FIGURE train_rate`` and ``FIGURE prefetch_rate``, both 1.0).

Training is never stalled, as shown above. For requests, one context alone can
offer a position a cycle, because it reads a word every 3 cycles and holds the
next word while it issues the current one.

A position that the filter drops still takes an issue cycle, and the arbiter
shares the issue cycles round-robin among the contexts that offer. A walk
whose positions are all in the filter, such as a loop of chained streams that
were all sent within the last 48 requests, would take its share of the issue
cycles, chain reads and hop-log entries until ``TIMEOUT``. Such a context
ends instead once the filter has dropped 48 of its offers in a row (see
Triggers and replay), which gives the issue cycles back to the contexts with
lines to send within 48 of its offers.

The request port is limited by its credits. A request leaves in cycle ``c``
(``pf_valid`` high). The L2 returns its credit on ``pf_credit`` in cycle
``c + r``. The credit is registered at the port at the end of that cycle and is
counted by the credit check of cycle ``c + r + 1``, which loads the output
register, so the same credit goes out again in cycle ``c + r + 2``. A credit
therefore travels a loop of ``r + 2`` cycles, and 8 credits sustain

.. math::

   \text{rate} = \min\left(1, \frac{8}{r + 2}\right)

requests a cycle. With ``r = 6`` the loop is 8 cycles and the rate is 1.0,
which is why the L2 must return every credit at most 6 cycles after its
``pf_valid``. At ``r = 7`` the rate falls to 8/9 (0.889), and an L2 that
returns nothing stops the port after 8 requests.

The chain loop (chain read, next-stream selection, next chain address) is one
SRAM read plus one cycle of logic with a register between them, so a context
can hop every 2 cycles.

Chain updates
~~~~~~~~~~~~~

A chain update (a learning request or a confidence update) takes the chain
macros twice, for its read and for its write, and each needs a cycle in which
no context read is granted. With no context reads a request is written 3
cycles after it arrives, and the next update starts in the cycle after that
write. The two queues and their turns (see Load beyond the budget) then bound
the wait. The worst case for a learning request is to find 3 requests ahead
of it while a confidence update starts in its own cycle. It then waits for
that update, the 3 learning requests and the 3 confidence updates that take
turns with them, so its own write comes 8 x 3 - 1 = 23 cycles after it
arrived. A confidence update waits at most 11 cycles (a learning update in
flight, the one confidence update ahead, one learning turn and its own).
Every cycle in which a context read is granted while the updater waits adds
one cycle. Reads that never pause can therefore hold an update back without
limit, and requests that arrive meanwhile meet a full queue and are dropped.

We measure this with ``make chain-load``, which runs
every testbench run in the four-state simulator (seed 1) with a probe bound
into the design. The probe times each update from the cycle it arrives to its
write and counts the cycles in which a read held it back. It checks that the
``CHAIN_LEARNS`` and ``CHAIN_DROPS`` events match the writes and drops that
it saw, that no update waits longer than 23 cycles, and that the workload,
vectors and core_reset runs drop no chain update.

.. list-table:: Chain updates in the testbench runs
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - Run
     - Learning requests written, dropped
     - Confidence updates written, not applicable, dropped
     - Longest wait, learning and confidence (cycles)
     - Cycles with a chain read granted
   * - workload
     - 126, 0
     - 108, 0, 0
     - 5, 5
     - 125 of 6,931
   * - credits
     - 28, 4
     - 0, 0, 0
     - 11, none
     - 18 of 2,252
   * - registers
     - 8, 3
     - 0, 0, 0
     - 11, none
     - 3 of 13,510
   * - vectors
     - 0, 0
     - 0, 0, 0
     - none, none
     - 17 of 6,554
   * - core_reset
     - 1, 0
     - 0, 0, 0
     - 3, none
     - 2 of 1,810
   * - random
     - 203, 2
     - 39, 3, 0
     - 13, 6
     - 1,847 of 10,730
   * - drops
     - 32, 9
     - 0, 0, 0
     - 11, none
     - 6 of 14,598

The latency, fabric_reset and resets runs make no chain update. The cycles
are counted from the end of the last core reset, and the vectors and drops
rows give what follows their last core reset only, because every case that
they play starts with one. The vectors are written so that no case drops a
chain update, and each case's own ``CHAIN_DROPS`` count of 0 is checked. The
workload run is described below. The figures are from ``make chain-load`` at
seed 1 on release 1.6's bench.

Every learning request dropped in the credits, registers and random runs came
in a burst of 6 to 9 requests within 12 cycles, from streams that went quiet
in consecutive cycles, and no context read was granted in those 12 cycles.
These are the overflows described under Load beyond the budget. The drops run
makes such bursts on purpose and checks their exact counts (interface, section
Dropped work). The longest wait, 13 cycles in the random run, includes 2
cycles held back by reads. The random run in the two-state simulator that
sign-off uses draws other stimulus, which the probe did not measure.

Workload run
~~~~~~~~~~~~

The workload run (``+test=workload``) measures the two rates and gives the
activity for the power figure, so it keeps every unit busy together. Six
lanes each send one record in every round of six cycles. A lane plays a
lead-in stream of 7 to 12 lines and then two phase streams, A and B, of 24
lines each in turn. Lane i has one lead-in line more than lane i - 1, so it
changes phase one round later, and each stream that goes quiet notes its own
lane's successor. The run has three parts:

1. A training pass with ``CTRL.ENABLE`` at 0 plays lead-in, A, B and A again
   on every lane as demand misses, so the chain table learns lead-in to A,
   A to B and B to A (18 learning requests).
2. A replay pass plays the lead-in and 18 phases. A miss on each lead-in's
   first line allocates a context, which replays the lead-in and then hops
   from phase to phase ahead of the demand records. During the lead-in and
   the first phase an L2 hit follows every demand record, so that replay
   gets ``DEGREE`` lines ahead. Every hop into a phase stream is answered by
   one feedback record 8 lines into the phase, and every fourth answer for a
   stream has used = 0, so the confidence climbs from 1 to 3 and then moves
   between 3 and 2. The window runs from the second phase without L2 hits to the last round
   in which all six lanes play (2,274 cycles), and every demand record in it
   must be a prefetch hit.
3. Five padded words are written and then triggered, each trigger alone:
   three one-line words {L, L, L} triggered by their own stream's miss on L,
   one {A, L, L} triggered on A by another stream, and one {L, L, L} that its
   stream completed later to {L, M, N} before its miss on L.

.. list-table:: Workload run
   :header-rows: 1
   :widths: 16 12 16 18 10 12 16

   * - Level
     - Train and prefetch rate
     - Learning requests, confidence updates, hops
     - Dropped lookups, inserts, history words, chain updates, filter
       offers
     - Longest chain update wait (cycles)
     - Requests for a trigger line
     - Power
   * - quartzsite_tpf
     - 1.0, 1.0
     - 126, 108, 114
     - 159, 2, 0, 0, 4
     - 5
     - 3
     - 85.6 mW
   * - quartzsite_tpf_eco
     - 1.0, 1.0
     - 126, 108, 114
     - 159, 2, 0, 0, 4
     - 5
     - 3
     - 85.6 mW
   * - quartzsite_tpf_eco2
     - 1.0, 1.0
     - 126, 108, 114
     - 159, 2, 0, 0, 7
     - 5
     - 0
     - 85.7 mW
   * - quartzsite_tpf_eco3, ``CTRL.TRIGGER_REPEAT`` at 0
     - 1.0, 1.0
     - 126, 108, 114
     - 159, 2, 0, 0, 7
     - not run
     - 0
     - 85.7 mW

The rates, hops and drops are the testbench's ``FIGURE`` lines, read from the
counters over AHB-Lite, and the confidence updates and the wait come from
``make chain-load`` (for the functional revision, the same probe on the
patched RTL). The floorplan revision has the base's RTL and bench, so its
figures are the base's. The metal-only revision runs the workload with its bit
at the reset value, and its bench only reads ``CTRL`` and changes ``ENABLE``,
so a wrong reset value would show as trigger-line requests; ``make
chain-load`` was not run on its RTL. The two-state and four-state simulators
give the same figures for this run. Power is the sign-off command's figure for
the workload on each level's final layout of release 1.2, from the whole runs
of runs/signoff_3.rst.

A request for a trigger line is one for the line whose miss allocated the
context that sent it, that is, for a line that the demand miss is already
fetching. The testbench counts them at the ports. In the replay pass the
only demand misses are the six lead-in lines, which the testbench checks, and
no stream learns a lead-in as its successor, so no walk comes back to a
trigger line. Each padded trigger is followed by 150 cycles without a
record, in which no other context can send, so the requests in that time are
its own. In release 1.0 the three requests are the first pads of the
{L, L, L} words, and the 4 filter drops are their second pads and the second
pad of {A, L, L}. In the functional revision both pads of each {L, L, L} word
are dropped, which gives 0 requests and 7 filter drops.

Every dropped lookup and insert falls in the training pass, where every
record is a demand miss (see Load beyond the budget). The 2 inserts are
dropped when the lead-ins' padded words are flushed while the insert queue is
full. The hops are 6 from the lead-ins into A, 102 phase changes, and 6 more
at the end, where the contexts are 4 lines ahead of the last records.
Learning requests and confidence updates come at most one every 6 cycles, and
no read held any of them back.

Sizes and margins
-----------------

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 10 25 15 20

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - fakeregfile_128x64
     - 2
     - 8.36 x 33.6
     - 561.8
     - stream table
   * - fakeram_256x64
     - 6
     - 16.72 x 42
     - 4,213.4
     - index (4), chain (2)
   * - fakeram_256x128
     - 4
     - 16.72 x 84
     - 5,617.9
     - history
   * - Total
     - 12
     -
     - 10,393.2
     -

The standard cells come to about 6,000 to 7,500 um2 with scan (about 45,000
cells).
Utilization counts cells and macros over the core area, so at 52% the core
area is (cells + 10,393) / 0.52, that is 31,500 to 34,400 um2. At 1.6:1 the
width is the square root of 1.6 times the area:

.. list-table:: Core size at 52% utilization
   :header-rows: 1

   * - Cell area (um2)
     - Core area (um2)
     - Width x height (um)
   * - 6,100
     - 31,720
     - 225 x 141
   * - 7,500
     - 34,410
     - 235 x 147

The plan takes 225 by 141 um. The outline is set from the first synthesis
and fixed at RTL freeze. The first synthesis gave 6,106 um2 of cells, or
6,860 um2 once the flip-flops are scan flip-flops, so the core is
(6,860 + 10,393) / 0.52 = 33,180 um2. On the placement grid (0.054 um sites,
0.27 um rows) that is a core of 230.418 by 143.910 um (4,267 sites by 533
rows), and with a margin of 2.16 um on every side the die is 234.738 by
148.230 um (34,795 um2).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 4b16120 (the last change to ``rtl/``), together
with the outline above. Later RTL changes need a reason from a report, a
review or a failing test. The stream table entry uses 103 of its 128 bits:
valid (1), PC tag [21:7] (15), last line (40), the earlier line of a partial
word (40, the later one being the last line), tail position (5), lap (1) and
a pending bit (1) that marks a partial word with lines not yet written.

The SRAM views are abstracts with one Liberty view each, typical at 0.7 V,
with read data 218 ps after the clock and 50 ps of setup and hold on every
input. Sign-off derates a typical-only view by 10%, so we plan with 240 ps
from the clock to read data and 55 ps of setup. Every figure that passes
through an SRAM is an estimate.

.. list-table:: Cycle budget through the SRAMs at 1.176 ns (estimates)
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - SRAM read data to a register
     - 1.176 - 0.240 - 0.035 (setup uncertainty) - about 0.030 (register
       setup) = about 0.87 ns of logic and wire (index tag compare, history
       word check, chain selection)
   * - Register to an SRAM input
     - 1.176 - 0.035 - 0.055 - about 0.050 (clock to output) = about 1.04 ns
       (bank and set address, write data)

The same budgets at 1.000 ns are given in 1 GHz speed grade.

Floorplan
---------

The outline is a rectangle at 1.6:1 with the long edges north and south, set
by the core tile pitch. Data flows from west to east: training and feedback
come in on the west edge and the requests leave on the east edge. Registers,
clocks, resets and scan are on the north edge.

::

  x(um)   0        29                 120     134                      225
  north   ST ST |  IX IX    IX IX  |   pins: AHB, clocks, resets, scan
                |   (42 um tall)   |   bridge and registers
  west    training front end        index compare       replay contexts, filter,  east
  pins    history writer            chain learning      request port              pins
          later request pins  | CH CH |  HB HB    HB HB (84 um tall)
  south   free of macros      | 42 um |

Macros sit in two rows flush with the north and south core edges, in facing
pairs whose pins share a channel of about 12 um, so a pair of 256x64 or
256x128 macros is 2 x 16.72 + 12 = 45.4 um wide. They are placed unrotated,
so their pins face east or west.

* North row: the stream table pair (29 um) and the four index ways (two
  pairs, 91 um) north-west by the front end, from x = 0 to about 120 um.
* South row: the west 85 um stays free of macros for the request port's 52
  pins of the later revision, then the chain pair (45 um) under the index,
  then the four history banks (two pairs, 91 um) south-east under the replay
  contexts. The south row (85 + 45 + 91 = 221 um plus halos) sets the least
  core width, about 221 um.

No north macro stands above a history bank, so one logic band runs from the
west pins to the east pins. Under the index it is 141 - 42 - 42 = 57 um tall,
and over the history banks 141 - 84 = 57 um, so the band is at least 55 um
with halos. West-to-east traffic does not cross macros. Pin channels keep
room for about five hold buffers on each SRAM input. A corridor from the east
port registers to the south-west pin site is kept under 60% placement density
for the later revision.

Signal routing uses M1 to M7. The top reserves a third of the M7 tracks over
the whole block for the L2 fill buses that cross it. With the 64 nm M7 pitch
this is a band of 64 tracks in every 192, 4.096 um in every 12.288 um, over
the full height, drawn as routing blockages by the floorplan script (18 full
bands across 225 um). With a third of M7 gone, west-to-east traffic crowds M4
to M6, which the placement's congestion map is checked for.

The power grid has M1 and M2 rails, M5 and M6 straps (M5 over the macros,
down to their M4 supply pins), and M8 and M9 straps, with the block's supply
pins on M9. M7 carries no power straps, and grid vias through M7 stand only
between the reserved bands. Static IR drop is analysed at the workload's power
with each 256x64 and 128x64 macro at 3 mW and each 256x128 macro at 5 mW,
fed at the worst measured phase of the chip's bump array (see Power grid at
every bump phase). The limit is 3% per rail
(21 mV of the 0.70 V supply at TT, where the sign-off command analyses it).
The 1 GHz speed grade scales the macro power with its clock.

Clocks and ports
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - core_clk
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything except the bridge
   * - fabric_clk
     - 2.5 ns (400 MHz)
     - 10 ns
     - register bridge

The two clocks are asynchronous, so the SDC puts them in separate groups and
every crossing is a synchronizer or a qualified crossing (see Resets). The
uncertainty is 35 ps for setup and 8 ps for hold in every mode. The skew
target is 80 ps over every ``core_clk`` sink, the twelve SRAM clock pins
included, at every corner. ``core_clk`` enters at the middle of the north
edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - func input
     - func output
     - shift
   * - ``train_*``, ``fb_*``, ``pf_credit``
     - 0.530 ns
     -
     - 3.0 ns
   * - ``train_ready``, ``pf_valid``, ``pf_data``
     -
     - 0.470 ns
     - 3.0 ns
   * - ``ahb_*`` (fabric_clk)
     - 1.0 ns
     - 1.0 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out``
     - 0.530 ns
     - 0.470 ns
     - 3.0 ns

Every port is registered at the boundary with no logic between the pin and
its flip-flop, with one exception: the next value of ``ahb_hreadyout`` is
computed from the unregistered ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready``, because the first wait state must be in the first data-phase
cycle. That path has about 1.46 ns (2.5 - 1.0 ns less uncertainty). Drivers
are BUFx4_ASAP7_75t_R and loads 10 fF. Budgets count from the mean clock
arrival at the port registers.

The later revision tightens the request outputs to 0.647 ns and the training
inputs to 0.612 ns. The base constrains the training inputs at 0.612 ns
already, because they keep their pins and registers, and it keeps the request
port registers on their own so that the later revision can route them to the
south-west pins without moving them. The 1 GHz speed grade scales the
``core_clk`` budgets with its period.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous active-low pins. Each is
synchronized by two flip-flops in its own domain and resets its domain
synchronously, so both clocks must run during reset. Control registers reset,
datapath registers do not. A core reset is followed by the sweep, which writes
every row of all twelve macros (256 cycles, all macros at once).

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - What it must cover
   * - core_rst_n
     - 4 core_clk cycles
     - 2 synchronizer stages and 2 cycles of internal reset for every core
       pipeline. The bridge learns of it through ``core_busy``, which stays
       high through the sweep (256 cycles, about 300 ns), far longer than
       the bridge's 2-stage synchronizer (5 ns).
   * - fabric_rst_n
     - the longer of 4 fabric_clk cycles and 1 fabric_clk + 5 core_clk
       cycles
     - 2 synchronizer stages and 2 cycles of internal reset for the bridge.
       The reset drops an open request, and the core side must see it fall
       and lower its acknowledge before the bridge leaves reset, which takes
       1 fabric_clk and 5 core_clk cycles. At 2.5 and 1.176 ns this is
       8.4 ns, so 4 fabric_clk cycles (10 ns) cover it.

The same lengths at 1.000 ns are worked in 1 GHz speed grade.

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - core reset alone
     - fabric reset alone
     - both
   * - Training
     - ``train_ready`` low from the first cycle of the internal reset until
       the sweep ends, nothing accepted
     - unaffected
     - as core reset
   * - Feedback
     - ignored until the sweep ends
     - unaffected
     - as core reset
   * - Prefetch request
     - ``pf_valid`` low from the second cycle of the internal reset (a
       request loaded at its first edge is still sent), ``pf_credit``
       ignored, credit count back to 8
     - unaffected
     - as core reset
   * - AHB-Lite
     - every access answered ERROR until the sweep ends, and so is an open
       access that the register block had not acknowledged when the reset
       reached it
     - no transfer taken while the bridge is in reset; after it the bridge
       waits for the acknowledge to fall before the next access
     - no transfer taken while the bridge is in reset, then ERROR until the
       sweep ends

No port accepts a transfer while the logic behind it is in reset. A core
reset clears the stream, index and chain tables (through the sweep), every
context, the filter, the queues, the configuration and the counters. A fabric
reset alone changes no register. The exact cycles are given in
:doc:`interface`.

Synchronizers
-------------

The block has five two-flop synchronizers: the core and fabric reset
synchronizers, ``req`` into the core domain, and the acknowledge and
``core_busy`` into the fabric domain. The second stage holds the complement of
the first, so the first flip-flop's QN drives the second's D with nothing but
the wire between them, and no first stage drives anything else. Where logic
must act in the first cycle of the core reset, as ``train_ready`` does (see
Resets), it takes the second stage's output without a register.

Placement finds every first stage by its name (``*.stage1*``) and its second
stage as the flip-flop that its output reaches. After global placement it
fixes the first stage on the nearest free site and the second stage on the
site that abuts it in the same row, and every repair, the revisions' rounds
included, leaves the net between them alone. The scan stitch puts each second
stage right after its first. ``make settling`` (``eco-settling`` and so on for
the other levels) reports each synchronizer's settling time, the setup slack
from its first stage to its second at SS on the final layout with propagated
clocks, and fails if a synchronizer is missing, split, unconstrained or has a
cell between its stages.

.. list-table:: Settling time at SS on each level's final layout, ps (runs/signoff_6.rst)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Core reset
     - ``req``
     - Fabric reset
     - Acknowledge
     - ``core_busy``
   * - Base, floorplan, functional and metal-only revisions
     - 1,024.7
     - 1,016.1
     - 2,333.9
     - 2,341.2
     - 2,340.3
   * - 1 GHz grade
     - 838.8
     - 838.6
     - 2,333.1
     - 2,333.9
     - 2,339.8
   * - Compact derivative
     - 1,022.2
     - 1,015.2
     - 2,340.3
     - 2,340.0
     - 2,340.6

Every pair stands 1.35 to 1.38 um apart, centre to centre, with nothing but
the wire between, and every first stage drives its second stage alone.

A two-flop synchronizer fails on average once in

.. math::

   \text{MTBF} = \frac{e^{t / \tau}}{T_w \, f_\text{clock} \, f_\text{data}}

where t is its settling time, tau the resolution time constant of the first
stage, T_w its window, and the two frequencies those of its clock and of the
changes at its input. The kit gives no metastability data, so we assume:

* tau = 30 ps, twice half the fan-out-of-4 inverter delay that the kit's
  Liberty gives at SS (29.3 ps), because tau grows faster than gate delay as
  the supply falls,
* T_w = 40 ps, the scan flip-flop's setup and hold at SS added together, which
  bounds the window from above,
* ``req`` and the acknowledge rise and fall once per register access, at most
  one access every 6 ``fabric_clk`` cycles (15 ns), and each reset pin and
  ``core_busy`` change twice per reset, counted as one reset a millisecond.

``make mtbf`` (``scripts/mtbf.py``) reads the six levels' settling tables and
gives these figures.

.. list-table:: MTBF of 96 blocks, years, T_w = 40 ps (runs/signoff_6.rst)
   :header-rows: 1
   :widths: 34 22 22 22

   * - tau and register accesses
     - Base and revisions
     - 1 GHz grade
     - Compact derivative
   * - 30 ps, back to back
     - 0.037
     - 0.000085
     - 0.036
   * - 30 ps, 10^5 a second
     - 25
     - 0.056
     - 24
   * - 25 ps, back to back
     - 33
     - 0.023
     - 32
   * - 20 ps, back to back
     - 8.4 x 10^5
     - 100
     - 8.1 x 10^5

At the assumed tau of 30 ps the chip's MTBF is short of any usual target, and
``req`` sets it (3.6 years a block in the base at back-to-back accesses, 96
blocks sharing it). The figure follows tau steeply, so the kit's real time
constant decides whether two stages are enough. A third stage on ``req``
would add a ``core_clk`` cycle to every register access. It is not made, and
the open items in the README list the figure.

Scan
----

Every flip-flop is a scan flip-flop. There are 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``): 15 in the core domain and 1 in the fabric domain, so no
chain crosses clocks. They are stitched after global placement and balanced.
The unused spare flip-flops (see Spare cells) stay on no chain; one that a
metal change uses joins a chain by that change.
Register banks with an enable are clock-gated by ICG cells whose test enable
is ``scan_en``, and an ICG that clocks registers with a reset has the
synchronized reset ORed into its enable, or the reset would never reach them.
SRAMs, clock gates and synchronizers sit behind wrapper modules.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - core_clk
     - fabric_clk
   * - func
     - 0
     - 1.176 ns
     - 2.5 ns
   * - shift
     - 1
     - 10 ns
     - 10 ns

Spare cells
-----------

The base places groups of spare cells after global placement, so that a later
change of metal alone can add a little logic (see Metal-only revision). Each
group is one run of 14 cells, 6.21 um long, in one row:

.. list-table:: Spare group
   :header-rows: 1
   :widths: 16 26 8 50

   * - Kind
     - Cell
     - Count
     - Use
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 1
     - a new state bit. It is the scan flip-flop that every register uses, so
       a used spare joins a chain like any other register, and its clock pin
       is on the ungated ``core_clk`` tree from the start.
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - two-input AND and OR terms, the ones a small fix needs most, so the
       group has two of each
   * - nand3, nor3
     - NAND3x1_ASAP7_75t_L, NOR3x1_ASAP7_75t_L
     - 1 each
     - a term of three signals, such as a condition qualified by a valid and
       an enable
   * - aoi21, oai21
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 1 each
     - an AND-OR or OR-AND of three signals in one stage
   * - mux
     - AO22x1_ASAP7_75t_L
     - 1
     - a two-way select with the inverter on the select, because the kit has no
       mux cell. A load enable for the spare flop is the usual case.
   * - inv
     - INVx2_ASAP7_75t_L
     - 1
     - an inversion, and the true output of the flop, which has only QN
   * - buf
     - BUFx4_ASAP7_75t_L
     - 1
     - drive for a long wire or a larger load, since the flop and most gates
       are x1 cells
   * - delay
     - HB2xp67_ASAP7_75t_L
     - 1
     - hold delay on a new short path, such as the scan input of a used flop
   * - tie
     - TIELOx1_ASAP7_75t_L
     - 1
     - holds every input of its group low

An unused spare has every input on its group's tie net, the flop's clock on
the ungated ``core_clk`` net, and its outputs open. The gates and the tie nets
are marked dont_touch, so that repair neither removes nor resizes them. The
flop is left free, because the clock tree builder stops on a dont_touch
register. The spare flops are the only flip-flops on no scan chain, and their
D, SI and SE stay on the tie net until a change uses them.

Spacing
~~~~~~~

A spare must be near the logic that a change touches, so that its new wires
stay short against the cycle. We take a reach of 20 um. Every point of a square
of side s lies within s / sqrt(2) of its centre, so a grid of pitch
20 x sqrt(2) = 28.28 um keeps every point within 20 um of a grid point. Over
the 230.4 x 143.9 um core that is ceil(230.4 / 28.28) = 9 columns and
ceil(143.9 / 28.28) = 6 rows, which spread evenly stand 25.6 um apart in x and
24.0 um in y. Each group is placed in the free run of sites nearest its grid
point, clear of the taps, the macro halos and the pin channels, and no more
than 20 um from it. A grid point with no free run within 20 um gets no group.
Fifteen of the 54 points lie over macros and their pin channels (four over
the stream table and the index ways, the others over the chain ways and the
history banks), so the base has 39 groups. A group is named
``spare_CC_R_KIND`` after its grid column CC (from the west) and row R (from
the south).

Count and reach
~~~~~~~~~~~~~~~

Measured by the spare list (``make spare-list``) on the base layout of
release 1.2 (runs/signoff_3.rst), counting cells as in Parameters (every standard cell but taps,
fillers and decaps):

.. list-table:: Spare cells in the base layout
   :header-rows: 1

   * - Groups
     - Cells
     - Share of the logic cells
     - Area
   * - 39
     - 546
     - 1.20% of 45,477
     - 65.4 um2, 0.84% of 7,806 um2

.. list-table:: Distance from a register to the nearest spares
   :header-rows: 1
   :widths: 40 15 22 23

   * - Registers
     - Count
     - Farthest from a spare flop
     - Farthest from a group's gates
   * - outside the pin channels
     - 10,299
     - 17.4 um
     - 17.3 um
   * - inside the six pin channels
     - 458
     - 38.8 um
     - 36.7 um

Distances run from a register's centre to the centre of a spare flop, or to
the centre of the run of a group's gates. Every
register outside the pin channels lies within the 20 um reach. The registers
in the pin channels are a known limit. The channels take no spare, because
they are kept for the hold buffers of the SRAM inputs and for the wires at
their mouths, so a change there needs wires of up to about 39 um.

Each level's spare list must show every spare unused in the base, the
floorplan revision and the functional revision, and exactly the spares of its
round used in the metal-only revision. The list also fails on a spare in a
macro halo or a pin channel.

1 GHz speed grade
-----------------

The chip's faster part runs its L2 at 1 GHz, so the block has a second speed
grade, ``quartzsite_tpf_1ghz``, with ``core_clk`` at 1.000 ns at the SS
corner. It is a fresh flat implementation, built by ``make 1ghz`` in
``build/1ghz``, and not a change to an existing layout. Its RTL is release
1.0's with the functional revision's patch and then the metal-only
revision's patch applied, so it behaves as the metal-only revision. Its
bench figures are taken with ``CTRL.TRIGGER_REPEAT`` at its reset value of 0.

The grade keeps the floorplan of the 850 MHz levels. That is the outline
(die 234.738 by 148.230 um), the twelve macros in their places, the
floorplan revision's pins (the request port's 52 pins on M5 on the west half
of the south edge, from x = 84.0 to 89.7 um beside the chain ways, in bit
order, placed by the same script as in the floorplan revision), the M7
bands, the power grid and its feed from the bumps, and the 39 spare groups.

The budgets in this section are worked by hand from the specification's own
figures, the RTL and the kit's Liberty. The other figures are measured on the
grade, and each names its run: the grade's first layout in ``build/1ghz``
(placement, path classes, clock skew and one timing report), its sign-off on
that layout, the testbench, and the directed check
``make 1ghz-bridge-reset`` on the patched RTL.

What changes
~~~~~~~~~~~~

``core_clk`` runs at 1.000 ns in the functional mode, with the same 5% OCV
and the same uncertainty (35 ps setup, 8 ps hold). ``fabric_clk`` stays at
2.5 ns, and both clocks stay at 10 ns in the shift mode.

Every ``core_clk`` port budget keeps the share of the period that it has in
the floorplan revision, because the L2 logic on the other side of the ports
speeds up with the same clock. Each budget is scaled by 1.000 / 1.176, for
example 0.530 x 1.000 / 1.176 = 0.451 ns. The AHB-Lite budgets are on
``fabric_clk`` and stay at 1.0 ns. The fabric domain's scan chain
(``scan_in[15]`` and ``scan_out[15]``) takes the scaled scan budgets too, but
is timed on ``fabric_clk``. The last column gives the time left inside the
block, which is the period of the port's clock less the budget and the 35 ps
of setup uncertainty.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 30 12 18 14 26

   * - Ports
     - Direction
     - Floorplan revision, 1.176 ns
     - Grade, 1.000 ns
     - Left inside, 1.176 then 1.000 ns
   * - ``train_valid``, ``train_data``
     - in
     - 0.612 ns
     - 0.520 ns
     - 0.529, 0.445 ns
   * - ``fb_valid``, ``fb_data``, ``pf_credit``
     - in
     - 0.530 ns
     - 0.451 ns
     - 0.611, 0.514 ns
   * - ``train_ready``
     - out
     - 0.470 ns
     - 0.400 ns
     - 0.671, 0.565 ns
   * - ``pf_valid``, ``pf_data``
     - out
     - 0.647 ns
     - 0.550 ns
     - 0.494, 0.415 ns
   * - ``scan_in[14:0]``
     - in
     - 0.530 ns
     - 0.451 ns
     - 0.611, 0.514 ns
   * - ``scan_out[14:0]``
     - out
     - 0.470 ns
     - 0.400 ns
     - 0.671, 0.565 ns
   * - ``scan_in[15]`` (fabric_clk)
     - in
     - 0.530 ns
     - 0.451 ns
     - 1.935, 2.014 ns
   * - ``scan_out[15]`` (fabric_clk)
     - out
     - 0.470 ns
     - 0.400 ns
     - 1.995, 2.065 ns
   * - ``ahb_*`` (fabric_clk)
     - both
     - 1.0 ns
     - 1.0 ns
     - 1.465, 1.465 ns

Every hold budget stays 0, and the shift mode keeps 3.0 ns each way on every
port against the 10 ns clocks.

The request outputs leave the least time inside the block (0.415 ns). Their
52 pins stand on M5 from x = 84.0 to 89.7 um, in a window of 80.9 to 92.9
um, in the grade as in the floorplan revision (the ``request pins`` line of
each pin stage's log). The grade's placement put the request port next to
them. In its final DEF the 50 ``pf_data`` registers lie at x = 72.7 to 90.6
um and y = 9.2 to 32.1 um, each within about 32 um of its own pin
(``pf_valid`` 42 um), and the filter that loads them lies at x = 25.8 to
90.1 um and y = 9.4 to 50.0 um. In the floorplan revision the filter sits in
the east half (x = 166.4 to 230.9 um). The routes on both sides of the
grade's port registers are therefore short, and the request outputs keep
+195.0 ps (see Measured timing).

We take most of the 176 ps from the cells' threshold voltage. A path that
fails is moved to LVT first, and to SLVT only where LVT is not enough. SLVT
stays at most 32% of the cells, as the project's SLVT count reports it
(``make 1ghz-slvt-share``). Sizing, placement and the clock tree come next.
Useful skew may be used within the 80 ps skew target, but never on a
register on a port path. Those are the registers behind the inputs and ahead
of the outputs of ``train_*``, ``fb_*`` and ``pf_*``, the AHB-Lite port
registers, and the first and last flip-flop of every scan chain. A port
register clocked late to help an internal path would also take that delay
from its port's time inside the block. Sign-off holds every register on a
port path within 5% of the period of the mean clock arrival, which is 50 ps
at 1.000 ns.

The grade's clock tree uses no useful skew at all. It is built for the least
skew (a 40 ps target) with no latency set on any sink. On the grade's first
layout, ``make 1ghz-skew`` gives 30.3 ps of skew over the 10,732
``core_clk`` sinks at SS, with the 137 registers of ``train_*``, ``fb_*``
and ``pf_*`` between -12.9 and +2.6 ps of the mean arrival. That check
covers only those registers. The AHB-Lite registers and the ends of the scan
chains are held to the rule by the tree itself.

Static IR drop is analysed with each 256x64 and 128x64 macro at 3.53 mW and
each 256x128 macro at 5.88 mW. These are the 850 MHz figures scaled by
1000 / 850 (3 x 1000 / 850 = 3.53 and 5 x 1000 / 850 = 5.88), because every
macro is accessed as often per cycle as at 850 MHz, so its power grows with
the clock. The twelve macros then draw 8 x 3.53 + 4 x 5.88 = 51.8 mW against
44 mW.

What stays the same
~~~~~~~~~~~~~~~~~~~

The function and the registers, with their reset values, are the metal-only
revision's. The outline, macros, pins, M7 bands, grid, bump feed and spare
groups are those named above. The other targets keep their values:

* skew within 80 ps over every ``core_clk`` sink at every corner,
* SLVT at most 32% of the cells,
* static IR drop at most 3% per rail (21 mV at TT, 0.70 V),
* the first prefetch at most 8 cycles after its trigger
  (``FIGURE first_prefetch_cycles``),
* one training record and one prefetch request a cycle, sustained
  (``FIGURE train_rate`` and ``FIGURE prefetch_rate``, both 1.0),
* no request for a trigger line over the workload
  (``FIGURE trigger_line_requests``, 0).

The RTL changes only for a class of paths that the layout cannot close, as
a third patch applied after the other two, together with the timing report
that calls for it. Such a patch must keep the targets above.

Everything that the specification counts in ``core_clk`` cycles holds
unchanged in cycles. That covers the latency table and its limit of 8, the
credit loop, the 2-cycle chain hop, the chain update waits of 23 and 11
cycles, the ``QUIET``, ``LEARN_WINDOW`` and ``TIMEOUT`` registers, and the
reset reactions in :doc:`interface`. Only their time shrinks by 15%, so
``QUIET`` at its reset value of 64 cycles is 64 ns instead of 75 ns. What
does change is how often an outcome that depends on where the edges of the
two clocks fall comes out one way or the other (see Register bridge).

Figures worked again at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows below need a register's clock to output. Nearly every register is
the scan flip-flop ``SDFHx1_ASAP7_75t_R`` (10,595 of the 10,806 flip-flops
in the grade's final DEF), and the kit's Liberty (SEQ_RVT_SS) gives its CLK
to QN as 71 to 80 ps at SS for a 5 ps clock edge and 0.72 to 1.44 fF of
load, or about 75 to 85 ps with the 5% late derate. We take 85 ps in both
columns, in place of the 50 ps of Sizes and margins. Slower clock edges and
real loads give more (see Synchronizers for each layout's settling time).

.. list-table:: Figures that depend on the core_clk period
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - At 1.176 ns
     - At 1.000 ns
   * - ``core_rst_n`` minimum low time
     - 4 cycles, 4.7 ns
     - 4 cycles, 4.0 ns
   * - ``fabric_rst_n`` minimum low time
     - longer of 4 x 2.5 = 10 ns and 2.5 + 5 x 1.176 = 8.4 ns, so 4
       fabric_clk cycles
     - longer of 10 ns and 2.5 + 5 x 1.000 = 7.5 ns, so 4 fabric_clk cycles
   * - Sweep, and ``train_ready`` after ``core_rst_n`` rises
     - 256 x 1.176 = 301 ns, 259 x 1.176 = 304.6 ns
     - 256 ns, 259 ns
   * - Register block's answer after ``req``
     - 2 to 3 core cycles, 2.35 to 3.53 ns
     - 2 to 3 core cycles, 2.0 to 3.0 ns
   * - Settling time of a ``core_clk`` synchronizer
     - 1.176 - 0.085 - 0.030 - 0.035 = 1.026 ns
     - 1.000 - 0.085 - 0.030 - 0.035 = 0.850 ns
   * - Credit return, at most
     - 6 cycles, 6 x 1.176 = 7.06 ns
     - 6 cycles, 6.0 ns
   * - Crossing bounds of one core period
     - 1,176 ps
     - 1,000 ps
   * - SRAM read data to a register (estimate)
     - 1.176 - 0.240 - 0.035 - 0.030 = about 0.87 ns
     - 1.000 - 0.240 - 0.035 - 0.030 = about 0.70 ns
   * - Register to an SRAM input (estimate)
     - 1.176 - 0.035 - 0.055 - 0.085 = about 1.00 ns
     - 1.000 - 0.035 - 0.055 - 0.085 = about 0.83 ns
   * - Core cycles per fabric cycle in the testbench
     - 2.5 / 1.176 = 2.126
     - 2.5 / 1.000 = 2.5

The core reset needs 2 synchronizer stages and 2 cycles of internal reset,
which holds in cycles. The sweep after it still keeps ``core_busy`` high far
longer than the bridge's 2-stage synchronizer (5 ns). The fabric reset's
second term is the time for the core side to see the dropped request fall
and lower its acknowledge before the bridge leaves reset. It shrinks with
the core period, so 4 fabric_clk cycles (10 ns) set the minimum at both
periods, with 2.5 ns to spare instead of 1.6 ns. The fabric cycles stay the
longer term for any core period below 1.5 ns, where 5 x 1.5 = 3 x 2.5.

SRAM paths
~~~~~~~~~~

The SRAMs' own 240 ps from the clock to read data does not scale with the
period, so a path after an SRAM read loses 20% of its logic time (0.87 to
0.70 ns), more than the period's 15%. Like every figure through an SRAM,
these budgets are estimates. They made the index tag compare, the history
word check and the chain selection look like the grade's tightest paths, but
the layout does not bear that out (see Measured timing).

Measured timing
~~~~~~~~~~~~~~~

The tightest paths that the grade's first layout shows are the event
counters' 32-bit increments in the register block, not the SRAM paths. The
path classes of ``make 1ghz-path-classes`` on that layout (``build/1ghz``,
final database with the flow's extraction, propagated clocks, SS) are:

.. list-table:: Setup at SS by path class, grade's first layout
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Endpoints
     - Worst slack
   * - Event counters
     - 1,536
     - +20.5 ps
   * - Replay contexts' compares
     - 6,800
     - +50.8 ps
   * - Front end to the contexts' trigger match
     - 1,180
     - +52.6 ps
   * - SRAM outputs
     - 4,945
     - +68.0 ps
   * - Issue to the filter compare
     - 2,023
     - +88.3 ps
   * - Request port outputs
     - 51
     - +195.0 ps
   * - All paths
     - 23,974
     - +20.5 ps

Sign-off's timing check of the functional mode on the same layout, with its
own extraction, gives +31.4 ps of setup at SS, again on a counter increment
(``u_regs.counts[66]`` to ``counts[95]``), and +11.4 ps of hold at FF.

Register bridge
~~~~~~~~~~~~~~~

A register access that finds the handshake idle raises ``req`` at the end of
its first data-phase cycle. The register block answers on the third
``core_clk`` edge after ``req`` reaches it, 2 to 3 core cycles later, since
the first edge can fall anywhere in a period. The synchronized acknowledge
is high after the second ``fabric_clk`` edge that follows, the bridge raises
``ahb_hreadyout`` on the third, and the data phase ends on the fourth.

At both periods the answer comes within 2 fabric cycles (5 ns) of ``req``,
and it lands in the first fabric cycle when it comes within 2.5 ns. The wait
states in :doc:`interface` (section Register access) therefore hold at
1.000 ns. An access that finds the handshake idle takes 4 or 5 (6 at most,
when a synchronizer resolves a cycle late), one right after another access
5 to 7 (9 at most). The first after a fabric reset takes 2 more if its
address phase ends at the third ``fabric_clk`` edge after ``fabric_rst_n``
rises, 1 more if it ends at the fourth, and the usual count later. The
refusals that need no handshake take 1, as before, because the bridge decides
them in its own domain. Since the answer now comes 2.0 to 3.0 ns after ``req``,
4 wait states are more common than at 1.176 ns.

A core reset can also take an access that the register block has already
acknowledged. The register block clears the acknowledge and raises
``core_busy`` on the edge after the one where the internal core reset
starts, and the bridge answers OKAY only if one of its ``fabric_clk`` edges
sampled the acknowledge before that. So an access acknowledged within two
core cycles of the internal core reset may end ERROR. Take the internal
reset starting one core edge after the acknowledge, which leaves an
acknowledge pulse of 2 core cycles, and let d be the time from the fabric
edge that raises ``req`` to the first core edge after it. The acknowledge
rises 2 periods after that core edge.

* At 1.000 ns the pulse holds the next fabric edge only when d is at most
  0.5 ns, and it ends by the edge after that. The access ends ERROR at half
  of the alignments.
* At 1.176 ns the pulse holds one of the next two fabric edges unless d lies
  between 0.148 and 0.296 ns, so the access ends ERROR at 0.148 / 1.176, or
  about 13%, of the alignments.

With the internal reset two or more core edges after the acknowledge, the
pulse lasts at least 3 core cycles, longer than a fabric cycle at either
period, and the access ends OKAY with its result. A read then returns the
value from before the reset.

``make 1ghz-bridge-reset`` runs this case on the patched RTL. Each run
writes ``QUIET``, reads it with the internal core reset starting one or two
core edges after the acknowledge (a 4-cycle core reset), and reads it again
after the sweep. It passes when every read with two edges ends OKAY with
the written value, every read with one edge ends OKAY with the written value
or ERROR, the read after the sweep returns the reset value, and no access
takes more than 20 wait states. The read starts on a fixed fabric edge, so the
fabric phase sets the alignment. Over fabric phases of 0.05 to 1.95 ns in
0.1 ns steps it gave:

.. list-table:: Reads ending ERROR, 20 fabric phases per row
   :header-rows: 1
   :widths: 40 30 30

   * - Period
     - One edge
     - Two edges
   * - 1.000 ns
     - 10 (50%)
     - 0
   * - 1.176 ns
     - 2 (10%)
     - 0

All 80 runs passed. With ``BRIDGE_RESET_OPTIONS=+expect_okay``, which holds
the one-edge reads to OKAY too, the check fails on the 12 runs that ended
ERROR.

Synchronizers at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizers on ``fabric_clk`` (the acknowledge, ``core_busy`` and the
fabric reset) keep their clock and their settling time. Those on ``core_clk``
(``req`` and the core reset) lose 176 ps of the period and are clocked
1000 / 850 times as often, so at the same settling margin their MTBF is
multiplied by 850 / 1000 x e^(-176 ps / tau). The grade's layout leaves
838.6 ps for ``req`` and 838.8 ps for the core reset (Synchronizers), which
gives 96 grade blocks an MTBF of 0.000085 years (45 minutes) at tau = 30 ps
with back-to-back accesses and 100 years at 20 ps.

Credit loop
~~~~~~~~~~~

In cycles nothing changes. A credit goes round a loop of r + 2 cycles, 8
credits sustain min(1, 8 / (r + 2)) requests a cycle, and the L2 must return
every credit at most 6 ``core_clk`` cycles after its ``pf_valid``. The
testbench's L2 model returns at 6 cycles at either period. At 1.000 ns the 6
cycles are 6.0 ns instead of 7.06 ns.

This asks more of the L2. Its request queue runs on the same clock, and it
must still return each credit within 6 cycles at 1 GHz while it drives
``pf_credit`` within the tighter 0.451 ns budget. If the faster L2 adds a
register on its credit return to close its own timing, r becomes 7 and the
block sends at most 8/9 (0.889) of a request a cycle, short of the target of
1.0. The block cannot make up for that without more credits, which would
change its function.

Crossing constraints
~~~~~~~~~~~~~~~~~~~~

The crossings and the reset pins keep a bound on their routes and no hold
check. The 850 MHz levels bound the core reset pin and both directions
between the bridge and the register block to one core period, 1,176 ps. The
grade's own mode constraints bound the same three to 1,000 ps and keep one
fabric period, 2,500 ps, on the fabric reset pin. The held buses stay well
inside their windows. The register block reads ``addr``, ``write`` and
``wdata`` on the third ``core_clk`` edge after ``req`` arrives, at least
2.0 ns later, and the bridge reads ``rdata`` and ``err`` on the third
``fabric_clk`` edge after the acknowledge arrives, at least 5 ns later.

Testbench
~~~~~~~~~

Every testbench run of the grade passes ``+period_ns=1.000``, since the
testbench's default is 1.176 ns. ``fabric_clk`` stays at 2.5 ns, so a fabric
cycle is exactly 2.5 core cycles. In one run the fabric edges then meet
``core_clk`` at only two alignments, the run's fabric phase and that phase
plus 0.5 ns. At 1.176 ns they step through 294 alignments 4 ps apart,
because 2.5 ns is 2 periods plus 0.148 ns and 0.148 / 1.176 = 37 / 294.

The seed of a run (``+seed=N``) sets its fabric phase, 2 ps x ((617 N) mod
1250), and seeds its random numbers, and ``+fabric_phase_ns`` names a phase
instead. Phases equal to 0.25 ns modulo 0.5 ns are ties at both periods (seeds
375, 1125, 625, 125 and 875). One fabric edge in two then lands exactly on a
``core_clk`` edge and the other halfway between two, so every handshake
resolves late, and an access that finds the handshake idle takes 5 wait
states. The grade's list runs fabric_reset, registers, latency and vectors on
ties, and core_reset (0.35 ns) and resets (0.85 ns) off them, where accesses
see both wait-state classes, 4 and 5. ``make bench-phases`` runs every test at
both periods over many seeds and every tie. Clock edges lie on even
picoseconds and drive and sample points on odd ones (skews of 101 and 51 ps),
so no input changes on a clock edge at any phase.

The testbench's reset lengths are counted in cycles of each clock and hold
at 1.000 ns. The figures in Chain updates and Workload run were measured at
1.176 ns and are not the grade's.

Compact derivative
------------------

The chip carries 96 copies of the block, so a derivative in a smaller outline,
``quartzsite_tpf_compact``, saves 0.462 mm2 of the chip's area. It is a fresh
flat implementation at 850 MHz, built by ``make compact`` in
``build/compact``, and not a change to an existing layout. Its RTL is release
1.0's with the functional revision's patch and then the metal-only revision's
patch applied, synthesized with ``core_clk`` at 1.176 ns, so it behaves as the
metal-only revision. Its bench figures are taken with ``CTRL.TRIGGER_REPEAT``
at its reset value of 0.

Only the physical design changes. The outline, the macro rows, the pin
coordinates, the places of the M7 bands, the grid's first straps, the taps,
the spare grid and the placement density are derived again below for the
smaller core. The sums are worked by hand from the kit's LEF and the
derivative's first synthesis. The layout figures come from the floorplan
study, which took three macro arrangements to global route
(runs/compact_1.rst), and from the full layout of the chosen one
(runs/compact_2.rst).

Outline
~~~~~~~

The specification's limits for the derivative allow a die of at most 30,000
um2, with a core between 1.58 and 1.62 times as wide as it is tall. We take
the largest core at exactly 1.6 to 1 on the placement grid, with the long
edges north and south and the base's margin of 2.16 um on every side. A site
is 0.054 um wide and a row 0.27 um tall, and 8 sites (0.432 um) are exactly
1.6 rows, so a core of n rows and 8n sites is exactly 1.6 to 1 and its die is
(0.432 n + 4.32) by (0.27 n + 4.32) um. At 494 rows the die is 217.728 by
137.700 um, or 29,981.1 um2. At 495 rows it would be 218.160 by 137.970 um, or
30,099.5 um2, which is over the limit.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Base
     - Compact derivative
   * - Rows, sites per row
     - 533, 4,267
     - 494, 3,952
   * - Core (um)
     - 230.418 x 143.910
     - 213.408 x 133.380
   * - Core area (um2)
     - 33,159.5
     - 28,464.4
   * - Die (um)
     - 234.738 x 148.230
     - 217.728 x 137.700
   * - Die area (um2)
     - 34,795.2
     - 29,981.1
   * - Cells with scan, first synthesis (um2)
     - 6,860
     - 7,361.6
   * - Starting utilization
     - 52.0%
     - 62.4%

The die is 4,814 um2 (13.8%) smaller than the base's, which makes 0.462 mm2
over the 96 copies. The outline is fixed from the start, because the RTL is
already frozen and a larger die would miss the limit. Congestion is cured by
the macro arrangement, the pin channels and the placement density, never by a
larger outline.

Macros stand on a grid of 2.16 um in y, where the rows (0.27 um) and the M4
tracks (0.048 um) meet, so that their M4 pins lie on tracks. The base chose
533 rows, a count of 8k + 5, to bring its north macros within 0.4 um of the
north edge. The derivative takes the largest outline instead. Its index ways
(42 um) stand at the highest place on the grid, 42 steps or 90.72 um above the
core's south edge, which leaves 133.380 - 90.72 - 42 = 0.66 um between them
and the north edge.

The first synthesis of the patched RTL at 1.176 ns gave 40,572 cells with
10,767 flip-flops and 656 clock gates, and 6,575.6 um2 of standard cells
before the scan swap (runs/compact_2.rst). The scan flip-flop is 0.073 um2
larger than the plain one, so the cells come to 6,575.6 + 10,767 x 0.073 =
7,361.6 um2 with scan. With the macros' 10,393.2 um2 (see Sizes and margins)
the starting utilization is (7,361.6 + 10,393.2) / 28,464.4 = 62.4%. The plan
had estimated 62% from 7,230 um2 of cells. The outline does not move with the
netlist, so the utilization follows it. After placement, with the taps, the
spare cells and the buffers of repair, it is 64.3% (runs/compact_2.rst).

The macros and their halos of 1.08 um cover 11,727.8 um2 of the core, which
leaves 16,736.6 um2 free. The cells with scan take 44% of it, where in the
base they take 32% (6,860 of 21,438.8 um2). The logic therefore sits denser
around the same macros, and the west-to-east wiring in M4 to M6 is the
derivative's main risk.

Macro rows
~~~~~~~~~~

The base's rows do not fit. Its north row holds the stream table pair (2 x
8.36 + 12 = 28.72 um) and two index pairs (2 x 16.72 + 12 = 45.44 um each)
with two back gaps of 1.08 um, 121.76 um in all, and its two history pairs
need 2 x 45.44 + 1.08 = 91.96 um. Side by side, with one back gap between
them, they need 214.80 um, more than the 213.408 um core. Nor can a north
macro stand above a history bank, because 42 + 84 um and two halos of 1.08 um
leave 133.380 - 128.16 = 5.22 um of the core's height.

We arrange the macros again from the data flow. The index ways serve the front
end's lookups and stay in the north row, at the west end near the training
pins. The history banks feed the replay contexts and stay in the south-east.
The chain ways stand against the west end of the history banks as in the base,
because the chain loop (chain read, next-stream selection, next chain address)
runs in the replay engine over the history banks. The stream table leaves the
north row for the south-west corner, where it is still next to the front end
and the west pins. Facing pairs share a pin channel of 12 um, neighbouring
pairs stand a back gap of 1.08 um apart, and every macro has a halo of 1.08
um, all as in the base.

.. list-table:: Macro places (die coordinates)
   :header-rows: 1
   :widths: 16 8 14 26 18 18

   * - Macros
     - Count
     - Size (um)
     - Row
     - x (um)
     - y (um)
   * - Index ways
     - 4
     - 16.72 x 42.0
     - north, two pairs from the west edge
     - 2.16 to 94.16
     - 92.88 to 134.88
   * - Stream table
     - 2
     - 8.36 x 33.6
     - south, one pair in the west corner
     - 2.16 to 30.93
     - 2.16 to 35.76
   * - Chain ways
     - 2
     - 16.72 x 42.0
     - south, one pair
     - 77.00 to 122.45
     - 2.16 to 44.16
   * - History banks
     - 4
     - 16.72 x 84.0
     - south, two pairs to the east edge
     - 123.55 to 215.55
     - 2.16 to 86.16

The north row, the south row's west part and its east part are 91.96, 28.72
and 45.44 + 1.08 + 91.96 = 138.48 um wide, and placing the macros on sites
adds a few hundredths of a micron. The south edge between the stream table and
the chain ways (x 30.93 to 77.00 um) carries no macro and takes the request
pins. In the sketch below one character is 3 um wide and 10.5 um tall, with I
for an index way, S for the stream table, C for a chain way and H for a
history bank. The letters n, w and p mark the north pins, the west pins and
the request pins.

::

                                     nnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnnn
    .IIIII....IIIIIIIIIIII....IIIII..........................................
    .IIIII....IIIIIIIIIIII....IIIII..........................................
    .IIIII....IIIIIIIIIIII....IIIII..........................................
    .IIIII....IIIIIIIIIIII....IIIII..........................................
  w .........................................................................
  w .........................................HHHHHH....HHHHH.HHHHH....HHHHHH.
  w .........................................HHHHHH....HHHHH.HHHHH....HHHHHH.
  w .........................................HHHHHH....HHHHH.HHHHH....HHHHHH.
  w .........................................HHHHHH....HHHHH.HHHHH....HHHHHH.
    ..........................CCCCC....CCCCCCHHHHHH....HHHHH.HHHHH....HHHHHH.
    .SSS....SS................CCCCC....CCCCCCHHHHHH....HHHHH.HHHHH....HHHHHH.
    .SSS....SS................CCCCC....CCCCCCHHHHHH....HHHHH.HHHHH....HHHHHH.
    .SSS....SS................CCCCC....CCCCCCHHHHHH....HHHHH.HHHHH....HHHHHH.
                     pp

The logic band is the core's height between the halos of the macros above and
below. It changes along the core as follows.

.. list-table:: Logic band (die coordinates)
   :header-rows: 1
   :widths: 22 26 26 14

   * - x (um)
     - Lower limit
     - Upper limit
     - Band (um)
   * - 2 to 31
     - stream table's halo, 36.84
     - index ways' halo, 91.80
     - 54.96
   * - 31 to 77
     - core edge, 2.16
     - index ways' halo, 91.80
     - 89.64
   * - 77 to 94
     - chain ways' halo, 45.24
     - index ways' halo, 91.80
     - 46.56
   * - 94 to 123.6 (the step)
     - chain ways' halo, 45.24
     - core edge, 135.54
     - 90.30
   * - 123.6 to 215.6
     - history banks' halo, 87.24
     - core edge, 135.54
     - 48.30

The band under the index ways and the band over the history banks meet in the
step between the index ways' east end (94.16 um) and the history banks' west
end (123.55 um). The step is 29.40 um wide and free from 43.08 um above the
core's south edge, over the chain ways, up to the north edge, so it takes in
the whole 46.56 um of the west band and the whole 48.30 um of the east band.
The plan's review (:doc:`design_review`, section Review of the compact
derivative, finding P3) asked for a full-height column of at least about 16 um there. This step is not full
height, because the chain ways stand under it. It is 29.4 um wide, though, and
it spans both bands completely, which is what the review's failing case
lacked, since there the two bands overlapped by only 4.6 um. The floorplan
check holds the narrowest band to at least 45 um, the step to at least 16 um
wide, and its overlap with each band to at least 45 um.

The pin channels stay 12 um wide, and placement keeps them below 60% density,
as in the base, for the hold buffers on the SRAM inputs.

Floorplan study
~~~~~~~~~~~~~~~

We took three arrangements to global route before the full layout, each with
scan, clock gates, the clock tree, 5% OCV and 35 ps of setup uncertainty
(runs/compact_1.rst). They differ in the macro rows and in the pin ranges that
follow from them, and the third also in its pin channels.

.. list-table:: Arrangements at global route
   :header-rows: 1
   :widths: 32 16 12 14 13 13

   * - Arrangement
     - Overflow (tracks, gcell edges)
     - Wire length
     - M4 and M6 use
     - Setup at SS
     - Hold at FF
   * - Chain ways under the index ways, full-height step of 29.4 um
     - 20, 14 (M2 8, M4 6, M6 6)
     - 600.8 mm
     - 35.7%, 31.1%
     - +49.8 ps
     - +10.1 ps
   * - Chain ways beside the history banks (chosen)
     - 0
     - 556.8 mm
     - 31.9%, 25.0%
     - +10.9 ps
     - +10.1 ps
   * - Pin channels of 8.5 um, stream table back in the north row, chain ways
       in the south-west corner, step of 16.9 um
     - 1 (M6)
     - 571.1 mm
     - 33.8%, 30.7%
     - +21.0 ps
     - +10.4 ps

The base's layout at the same stage has 544.8 mm of wire, 26.0% of M4 and
21.7% of M6, and no overflow. Both other arrangements move the chain ways away
from the replay engine. Under the index ways they leave a full-height step,
but the chain loop then runs across it to the replay engine, the wire grows by
44 mm, and the route overflows at the west end of the history banks. With
narrower channels and the chain ways in the corner the route is cleaner, but
one edge still overflows on M6.

We chose the chain ways beside the history banks. The chain loop stays short,
the band between the stream table and the chain ways is nearly full height,
and the west-to-east traffic has the whole height of both bands at the step.
It is the only one of the three that routes without overflow, and it has the
least wire. Its setup slack at global route, +10.9 ps, needed no repair
there, where the first arrangement started at -44.6 ps and repair brought it
to +49.8 ps, so the column gives each arrangement's slack after repair.

Pins
~~~~

The pin sides are the floorplan revision's. Training and feedback come in on
the west edge, the request port is on the west half of the south edge, and
AHB-Lite, the clocks, the resets and scan are on the north edge. The east edge
has no pins.

.. list-table:: Pins (die coordinates)
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Edge
     - Layer
     - Range
   * - ``pf_valid``, ``pf_data[49:0]``, ``pf_credit`` (52)
     - south
     - M5
     - x 51.516 to 56.412 um, every second track
   * - ``train_*``, ``fb_*`` (115)
     - west
     - M4
     - y 38.16 to 90.16 um
   * - ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out`` (122)
     - north
     - M5
     - x 98.16 to 213.16 um
   * - ``core_clk``
     - north
     - M5
     - x 108.88 um, the track nearest the middle (108.864 um)

The request pins stand in bit order from west to east (``pf_valid``,
``pf_data[0]`` to ``pf_data[49]``, then ``pf_credit``), 0.096 um apart, and
take 51 x 0.096 = 4.896 um. They are centred in the free stretch of the south
edge between the stream table's halo and the chain ways' halo, less 2 um on
each side (x 34.01 to 73.92 um), far inside the die's west half. In die
coordinates the west pins stand from y 38.16 to 90.16 um, between the stream
table's halo (36.84 um) and the index ways' halo (91.80 um), so they face the
band that holds the front end. The north pins stand from x 98.16 to 213.16
um, east of the index ways' halo (95.24 um).

The port budgets are the floorplan revision's: 0.612 ns on the training
inputs, 0.530 ns on feedback and ``pf_credit``, 0.647 ns on the request
outputs, 0.470 ns on ``train_ready``, 1.0 ns each way on AHB-Lite, 0.530 and
0.470 ns on ``scan_in`` and ``scan_out`` in the functional mode, and 3.0 ns on
every port in the shift mode. The floorplan revision routes its request
outputs about 240 um from port registers that the base placed in the east. In
the derivative the request pins are on the south edge from the start, so no
corridor is kept for that route. The request outputs leave 1.176 - 0.647 -
0.035 = 0.494 ns inside the block, for the registers' clock to output and the
wire to the pins. Placement puts the port registers where timing takes them,
not beside their pins. 11 of the 51 request registers stand more than 40 um
from their pins, the farthest 86.6 um, and the PC hash's training registers
about 210 um from theirs. Both budgets hold with room to spare (the request
outputs by +203 ps and the training inputs by +152 ps at SS,
runs/compact_2.rst), so no register is fixed near its pin.

M7 bands, power grid and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 bands keep their pitch, 64 tracks of 0.064 um (4.096 um) in every 192
(12.288 um), counted from the die origin over the full height. The die is
217.728 / 12.288 = 17.7 periods wide, so 18 whole bands stand at x = 0, 12.288
um and so on up to 208.896 um, the last one ending at 212.992 um. They cover
18 x 4.096 / 217.728 = 33.9% of the die's width.

The power grid is the base's (see Power grid at every bump phase), and its
straps are laid out from the core's edges, so they start at the base's
offsets. The via stacks
through M7 stand on a 1.024 um pitch from the die origin and at least 0.2 um
clear of a band, so they follow
the bands. On the derivative's grid 5,258 grid vias stand on M7 and none of
them in a band (runs/compact_2.rst).

Taps stand every 25 um in each row, as in the base, with the rows cut around
every macro by its halo. The derivative's floorplan has 809 taps and 3,478 end
caps (runs/compact_2.rst).

Spare cells and placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare rule is the base's (see Spare cells). On a grid of pitch 20 x
sqrt(2) = 28.28 um the 213.408 x 133.380 um core takes ceil(213.408 / 28.28) =
8 columns and ceil(133.380 / 28.28) = 5 rows. The 40 points, spread evenly,
stand 26.68 um apart both ways, because the core's 1.6 to 1 equals 8 to 5.
Eleven of them have no free run within 20 um, three over the index ways and
their channels and eight over the chain ways, the history banks and their
channels, which leaves 29 groups on the grid.

The grid alone left the registers in the pin channels up to 84.6 um from a
spare flop (the first full layout, runs/compact_2.rst), against 38.8 um in the
base, because the history banks' channels run 84 um from the south edge to
their only open end. The derivative therefore also places groups inside its
pin channels (``spare_channel_groups``): points on each channel's centre line,
one grid pitch apart, that no group reaches within 20 um take a group in the
channel row nearest them, clear of the taps. A group is one row of 6.21 um in
a channel of 12 um, so it leaves the hold buffers their room. Seven such
groups (``spare_chN_P``) came to 36 groups and 504 cells, 1.07% of the
layout's cells. Every register outside the channels lies within 18.5 um of a
spare flop, and every one inside them within 23.7 um (runs/compact_2.rst).
The spare list accepts a spare in a pin channel only for these groups.

The global placer's target density stays at 0.60, as in the base. The cells
take 44% of the free core, and with the taps the placer finds them at 48.1%
of the area that it may fill before the scan stitch and 49.9% after it
(runs/compact_2.rst), which leaves room below the target.

IR drop
~~~~~~~

The smaller block has fewer bump sites above it. With each rail's bumps on a
50 um array with 16 um pads, as :doc:`integration` assumes, 12 pads of each
rail fall over the die instead of the base's 15. The plan's review estimated
the drop at about 2.55%, against the base's 2.04% on VDD (runs/release_2.rst)
and the limit of 3% per rail, at the same SRAM power (3 mW for each 256x64 and
128x64 macro, 5 mW for each 256x128). The full layout drops 2.70% on VDD and
1.62% on VSS (runs/compact_2.rst), worst at the stream table in the south-west
corner, which the nearest pads of the assumed array leave farthest. The chip
may put the bump array at another phase over the block. Moved over its
phases, the drop on VDD stayed within 3% wherever a VDD pad stands within
36 um of the die's west edge or within 26 um of its south edge near that
corner, and rose to 3.31% where none does, in about 5% of the phases
(runs/compact_3.rst). Release 1.5's grid holds every measured phase, and the
derivative's worst is 1.82% (see Power grid at every bump phase).

What stays the same
~~~~~~~~~~~~~~~~~~~

The function and the registers, with their reset values, are the metal-only
revision's. The clocks, modes, corners, uncertainty and 5% OCV are those of
the 850 MHz levels, and so are the twelve macros and their orientation, the
signal layers M1 to M7 with a third of the M7 tracks reserved, the grid's
layers, the SRAM power for IR analysis and the spare rule. The port budgets
and pin sides are the floorplan revision's. The other targets keep their
values:

* skew within 80 ps over every ``core_clk`` sink at every corner,
* SLVT at most 32% of the cells,
* static IR drop at most 3% per rail (21 mV at TT, 0.70 V),
* the first prefetch at most 8 cycles after its trigger
  (``FIGURE first_prefetch_cycles``),
* one training record and one prefetch request a cycle, sustained
  (``FIGURE train_rate`` and ``FIGURE prefetch_rate``, both 1.0),
* no request for a trigger line over the workload
  (``FIGURE trigger_line_requests``, 0).

Power grid at every bump phase
------------------------------

The chip carries 96 copies of the block at the core tile pitch, and its bump
array meets each copy at whatever phase that pitch leaves. Each rail has its
own 50 um array of 16 um pads, and the VSS array stands 25 um off the VDD
array in x and in y. The static IR limit, 3% per rail from the bumps to the
cells, must hold at every phase, so each level is signed off with each rail
fed at the worst phase that was measured for it.

Feed rule
~~~~~~~~~

A pad feeds every M9 strap of its rail that it overlaps, at three points
along the strap under the pad, also where the pad's centre lies off the die,
since the bump lands on whatever M9 lies under it. A pad that overlaps no
strap of its rail feeds nothing. The phase of a rail is its array's shift
(dx, dy) from the place where the die's centre lies midway between a VDD and
a VSS bump, and it repeats every 50 um in each axis. Each rail has a phase of
its own, and the drops of the two rails are solved apart, so one run can feed
VDD at VDD's worst phase and VSS at VSS's.

Finding the worst phase
~~~~~~~~~~~~~~~~~~~~~~~

The drop is worst where a hotspot stands far from every feeding pad. It
changes in steps as pads start or stop overlapping straps, and it jumps where
the last column or row of pads near a die corner stops overlapping the
outermost strap, because the next one is then 50 um farther in. A grid search
steps over those jumps, so ``make ir-phases`` measures three sets of phases
for each rail, each with the sign-off command's ir check alone:

* the plane, dx and dy in steps of 12.5 um on release 1.4's layouts and of
  25 um on release 1.5's;
* the edge phases, computed from the die size, the pitch, the array's origin
  and the outermost straps: for the corner of the stream table, both sides of
  the column's and the row's edge and their pairs, and the phase where both
  pads have just left each of the other three corners;
* one phase in every stretch of dx between the breakpoints where a pad's edge
  crosses the edge of a strap within 16 um of the west or east edge, at the
  row's edge phase of the stream table's corner and of the south-east corner,
  where the history banks stand. Within such a stretch every pad covers the
  same straps, so the drop does not change with dx.

Phases in y between the edge phases, and the plane between its points, were
not measured. In release 1.4's base a column of VDD pads stops overlapping the
first VDD strap at dx = 38.441 um and a row stops overlapping the north ends of
the straps at dy = 42.514 um, which leaves the nearest VDD pads about 42 um
from the north-west corner in both axes.

Release 1.4
~~~~~~~~~~~

At the phase assumed until release 1.4 the base dropped 2.04% on VDD, the
grade 2.39% and the derivative 2.70%. At their worst measured phases
(runs/ir_phase_1.rst):

.. list-table:: Worst measured drop of release 1.4's layouts
   :header-rows: 1

   * - Family
     - VDD
     - VSS
   * - Base and its revisions
     - 3.25% at (37.0, 42.514)
     - 3.47% at (15.0, 17.514)
   * - 1 GHz grade
     - not measured; about 1.17 times the base's
     - not measured
   * - Compact derivative
     - 3.52% at (46.946, 37.5)
     - 3.22% at (24.546, 12.751)

Every worst point lies at the stream table's register file in the die's
corner (``u_table_high``), whose 3 mW on 281 um2 is three times a history
bank's power density. To split its drop by layer, each layer below M9 was fed
in turn at every strap, every 1 um, which takes out the layers above it. For
the base's VDD at its worst phase (22.8 mV at the register file):

.. list-table:: Where the drop to the register file lies, base, VDD
   :header-rows: 1

   * - Part
     - Drop
     - Share
   * - M9, V8 and M8, spreading from the pads
     - 17.6 mV
     - 77%
   * - M7 stacks and M6
     - 0.9 mV
     - 4%
   * - V5 and M5 over the macro
     - 3.1 mV
     - 13%
   * - V4 and the macro's M4 stripes
     - 1.2 mV
     - 5%

On the derivative, fed at every M9 strap as well, 18.9 of its 24.6 mV lie in
M9 alone and only 0.4 mV in V8 and M8: the spreading runs mainly along the M9
straps.

The grid
~~~~~~~~

The fix follows the drop. M8 and M9 carry no signals, so they can grow
without taking a track:

* M9 runs at its widest, 2 um with 1 um between the nets, in pairs at 6 um
  from the die's west edge (39 VDD and 38 VSS straps). Along M9 each rail
  then sees 0.401 x 6.0 / 2.0 = 1.20 ohm per square, against
  0.401 x 6.144 / 1.6 = 1.54 with the 1.6 um straps at 6.144 um before. The
  kit's LEF gives M9 no width limit, but its DRC deck allows 2 um (M9.W.5), and
  the first choice, pairs of 5.118 um at 12.236 um (0.96 ohm per square, with
  a narrow VSS strap at each end), broke that rule in the whole sign-off runs.
* M8 is at its widest, 2 um with 1 um between the nets (1.8 um before), and is
  drawn on to the core's edges for both nets: 0.401 x 6.144 / 2.0 = 1.23 ohm
  per square across, against 1.37.
* Over the two register files M5 runs at 1.08 um instead of 2.16 um, which
  doubles the straps and V5 cuts and halves the run along M5, and an M6 strap
  lies under every M8 strap (10 straps), with its stacks to M8.

The derivative has the same grid.

The change takes signal tracks only over the register files, in the north
row's west end, which the west-to-east traffic of the logic band does not
cross. There the two register files get 15 more M5 straps of 0.12 um (31
instead of 16), which close about 60 of the 440 vertical M5 tracks over them
for their 36 um height, and 10 more M6 straps of 0.288 um, which close about
60 horizontal M6 tracks for 10.5 um each. The new stacks' M7 landings stand
between the reserved bands like the others. M7 loses no track to power outside the
landings. The base's global routes came out identical with the wide M8 and M9
alone (435.1 mm) and 1.0 mm longer on M6 with the M6 straps
(runs/ir_phase_2.rst). Each candidate was judged by the ir check at the worst
phases and at global route, in the order of the plan's preference: first the
spreading layers, then the grid over the register files (runs/ir_phase_2.rst).
Moving the register files away from the corner was not needed.

After the change
~~~~~~~~~~~~~~~~

On the layouts with the 5.118 um M9 pairs (runs/ir_phase_3.rst) every worst
phase was a stretch phase, where the pad column just past the stream table's
edge has left and the next column in covers one strap only. The base then
dropped 2.11% on VDD and 1.97% on VSS, and the derivative 1.81% and 1.82%,
against 3.25%, 3.47%, 3.52% and 3.22% on release 1.4's layouts. That grid
broke the DRC deck's maximum M9 width, and on the 2 um M9 grid the study gave
(runs/ir_phase_3.rst):

.. list-table:: Worst measured drop of release 1.5's layouts
   :header-rows: 1

   * - Family
     - VDD
     - VSS
     - Release 1.4
   * - Base and its revisions
     - 2.23% at (38.291, 42.664)
     - 2.45% at (16.291, 17.664)
     - 3.25%, 3.47%
   * - 1 GHz grade
     - 2.55% at (38.291, 42.664)
     - 2.88% at (16.291, 17.664)
     - not measured
   * - Compact derivative
     - 2.13% at (46.796, 37.399)
     - 2.31% at (24.796, 12.399)
     - 3.52%, 3.22%

Every worst phase is an edge phase at the stream table's corner, and the worst
point the register file ``u_table_high`` (the base's VDD: a clock buffer beside
it). Each level's sign-off feeds each rail at its family's worst measured
phase, and the six whole sign-off runs gave these figures (runs/signoff_5.rst).
The grade has the least margin, 0.12 points on VSS, since its SRAMs draw 18%
more than the base's. On release 1.7's layouts the same phase plan found each
level's worst at the same phases (runs/ir_phase_4.rst): the base 2.21% and
2.45%, the grade 2.59% and 2.87%, the derivative 2.12% and 2.31%, so the grade
keeps 0.13 points on VSS.

The grade's cells take 2.7% more area than the base's, and with the base's
spare groups in the pin channels its global route overflowed by one track,
in the channel between history banks 0 and 1 at the base's 60% and at bank
0's west edge at 50%, and held at 55% it routed without overflow (release
1.5's layouts). On release 1.7's layouts, with the strip beside the history
banks 12 um wide, the grade holds its pin channels and that strip at 50%,
where global route leaves no overflow (``1ghz/settings.tcl``,
runs/signoff_6.rst).

Parameters
----------

``FILTER_DEPTH`` is the one sizing parameter. It moves the area most and
throughput does not depend on it. The plan took 40 and allowed 32 to 48
after trial synthesis. The first synthesis gave about 38,600 cells, and
41,300 as placed, short of the planned 48,000 placed cells, so the design is
built with 48, the largest depth allowed and the one nearest the plan. At
that depth the design gives 40,073 cells from synthesis and 44,780 logic
cells as routed (run signoff_2), which is the planned size from here on. The
count fell from 47,001 when the scan chains were stitched by clock gate and
most hold buffers went (run signoff_2); nothing is added to reach a size.

The level is ``quartzsite_tpf`` and the later revision's configuration is
``quartzsite_tpf_eco``.
