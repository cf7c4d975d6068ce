Microarchitecture
=================

This page fixes how the units of ``quartzsite_tpf`` talk to each other. The
top module ``rtl/quartzsite_tpf.sv`` instantiates one module per unit, and
every signal between units is declared there. All units run on ``core_clk``
except the AHB-Lite bridge, which runs on ``fabric_clk``. Every signal that
leaves a unit comes from a flip-flop, except the ready and grant signals
named below, which are combinational answers to a request in the same cycle.

Control registers reset synchronously on ``core_rst`` (the synchronized
``core_rst_n``), datapath registers have no reset. During ``core_rst`` and
while ``sweep_active`` is high, every unit drops its work and the owner of
each SRAM writes row ``sweep_row`` of its macros with the value below.

Records and positions
---------------------

A line address is 40 bits. A stream is numbered by PC hash[6:0], and its
owner is the full 22-bit PC hash that allocated it. Every stream owns 8
history words, which hold 24 line addresses in a circle. A position is 5
bits, ``{word[2:0], slot[1:0]}``, with slot 0 to 2. Word ``w`` of stream
``s`` lies in history bank ``(s + w) mod 4`` at row ``{s, w[2]}``.

.. list-table:: SRAM words
   :header-rows: 1

   * - Table
     - Bits
     - Swept value
   * - History word (128)
     - [39:0] slot 0, [79:40] slot 1, [119:80] slot 2, [126:120] owner PC
       hash[13:7], [127] lap
     - lap 1, all else 0
   * - Index entry (64)
     - [63] valid, [62:31] line[39:8], [30:9] owner PC hash, [8:6] word,
       [5:0] zero
     - 0
   * - Chain entry (64)
     - [63] valid, [62:49] predecessor PC hash[21:8], [48:44] predecessor
       end position, [43:22] successor PC hash, [21:17] successor start
       position, [16:15] confidence, [14:0] zero
     - 0
   * - Stream table entry (128, two macros)
     - defined by the front end; valid bit 0 after the sweep
     - 0

The index set is ``line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^
line[39:32]``. The chain set is the predecessor's PC hash[7:0].

Front end (``tpf_train_frontend``)
----------------------------------

The front end registers the training port, reads the stream table, keeps 8
active slots and a quiet list of 8 evicted streams, assembles history words
and queues history writes and index inserts (``tpf_history_writer`` inside
it). A record trains only if hit = 0 or prefetch hit = 1.

* ``lookup_valid``, ``lookup_line``: a demand miss (hit = 0), straight from
  the input register, so the index address is presented in cycle 1.
* ``confirm_valid``, ``confirm_stream``: a record with prefetch hit = 1 and
  its stream (PC hash[6:0]), straight from the input register.
* ``hist_wr_*``: one history word write a cycle, always taken by the
  history buffer (writes win the bank).
* ``ins_valid``, ``ins_urgent``, ``ins_line``, ``ins_owner``, ``ins_word``
  with ``ins_ready`` from the index: the head of the insert queue (the
  first line of a written word). ``ins_urgent`` is high while the queue is
  full. A transfer happens in a cycle with ``ins_valid`` and ``ins_ready``.
* ``learn_*``: one chain transition, a single-cycle pulse. The chain unit
  queues it or drops and counts it.
* ``train_ready`` is a flag register, high outside reset and the sweep,
  gated by ``core_rst``. It falls with ``core_rst`` at the edge at which the
  reset starts, so it is already low in the cycle in which the reset clears
  the input register, and its port path starts at the core reset
  synchronizer's second stage as well as at the flag.

An evicted stream moves to the quiet list with its state, its partial word,
its noted successor and the time of its latest record. A stream found in
the quiet list returns to a slot from there and leaves the list. An entry
whose stream sees no record for ``QUIET`` cycles is flushed as a quiet slot
is: chain learning if the noted successor came within ``LEARN_WINDOW``
(compared when the successor is noted, and kept in the note with the
successor's owner and start position), the
partial word padded with its last line, written and its first line queued
for insert if it has gained a line since it was last written, and the state
written back to the table. The tail stays where it is, so the stream's next
lines complete the padded word. The state carries a pending bit for this,
set by an append that leaves the word partial and cleared by the flush.
At most one entry is flushed a cycle, the one with the oldest latest
record. When an eviction finds the list full, its oldest entry
is written back to the table without a flush (its partial word stays in the
entry and its noted successor is lost), or flushed if it has expired.
A flushed stream leaves its slot or list entry, so its next record
allocates it again and the other streams can note it as a successor.

Index table (``tpf_index_table``)
---------------------------------

Four ways of 256 sets, one ``tpf_sram_256x64`` each. A lookup presents the
set in cycle 1, compares the four tags in cycle 2 and registers
``trig_valid``, ``trig_line``, ``trig_owner`` and ``trig_word`` at the end
of cycle 2. Where several ways hit, the lowest way wins. An insert writes one
way only, chosen by a 2-bit counter that advances on every insert, and
takes the macros in a cycle without a lookup. With ``ins_urgent`` high it
takes the cycle of a lookup, and that lookup is dropped and counted.

Chain table (``tpf_chain_table``)
---------------------------------

Two ways of 256 sets. A replay context raises ``rd_req[i]`` with the owner
hash of the stream whose transition it wants. One read is granted a cycle
(``rd_gnt``, combinational, round-robin over the contexts); the set address
is presented in the grant cycle, the two ways are compared and the
next-stream selector picks a way in the following cycle, and the registered
``rsp_*`` bus with ``rsp_ctx`` is valid one cycle later. The selector takes
a valid way whose predecessor hash[21:8] matches and whose confidence is at
least ``CONF_MIN``, the higher confidence first and way 0 on a tie.

Learning requests and confidence updates wait in queues of 4 and 2, which
take turns, and a full queue drops and counts. One read-modify-write is in
flight at a time: it reads the set, decides in the next cycle and writes in
the third, and its read and write each wait for a cycle without a granted
context read. If a way holds the same predecessor and successor, its end and
start positions are overwritten and its confidence kept. Otherwise an
invalid way takes the new entry at confidence 1; otherwise the way with the
lower confidence (way 0 on a tie) is replaced if its confidence is at most
1, and lowered by one if it is higher.

The chain unit registers the feedback port. It keeps the last 8 hops that
contexts report (``hop_stream``, ``hop_set``, ``hop_way``). Feedback for a
stream finds the newest unused hop with that successor stream, marks it
used and queues a confidence update, which raises (used = 1) or lowers
(used = 0) the confidence, saturating at 3 and 0, only if the way is still
valid and its successor hash[6:0] is that stream. A used hop keeps its place
until 8 newer hops push it out. Feedback that finds no hop changes nothing.

Replay engine (``tpf_replay_engine``)
-------------------------------------

The replay engine holds the history buffer (four ``tpf_sram_256x128``
banks), the 8 contexts, the issue arbiter, the issue filter with
``FILTER_DEPTH`` entries and the request port with its 8 credits.

A trigger allocates a free context, or else the one allocated longest ago,
unless a context already replays that stream and word. The context reads
the trigger word, ends at once if slot 0 differs from the trigger line or
the owner bits differ, and otherwise issues from slot 1 on, reading the next
word while it issues the current one. A hop at the trigger position waits for
that check, and a failing check ends the context whether the word or the
chain answer arrived first. Its lap is the trigger word's lap bit;
a word with another lap (or, past word 7, the same lap) or another owner
ends the stream. The context asks the chain unit for its owner's transition
when it starts and again after each hop. When it has issued its end
position (sent or dropped by the filter) it continues at the successor's
start position (a hop), reports the hop, and the successor's lines go out
with the chained bit and the entry's confidence. After a hop the context
checks the successor's start word against the successor's owner bits, takes
its lap, and ends on a difference or on a word that the sweep wrote (lap 1
with line 0 in slot 0).
A context that reaches its end position before the chain answer has arrived
waits for it.

Every issued request is held with its stream as unconfirmed. A context keeps
at most ``DEGREE`` unconfirmed requests and offers nothing while it holds that
many. A training record with prefetch hit = 1 from stream ``s`` confirms the
oldest unconfirmed request of stream ``s`` in every context that has one,
whichever stream the context replays now. A context is freed when its stream
ends without a hop, when it has had no confirmation for ``TIMEOUT`` cycles, or
when the filter has dropped 48 of its offers in a row. Its timer loads
``TIMEOUT`` at allocation and at each confirmation, and it counts the filter's
drops of its own offers since its last sent request.

The issue arbiter takes one candidate a cycle, round-robin over the
contexts, into the issue register. The filter drops a candidate equal to one
of its entries. A candidate is sent to the output register when a credit is
left, counting the registered ``pf_credit`` of the same cycle, and only then
enters the filter, the oldest entry leaving, so the output register's line is
always the newest entry. Without a credit the candidate waits in the issue
register and is compared again in every cycle.

Register block and bridge
-------------------------

The register block (core domain) holds the configuration and counters listed
in :doc:`interface`. The bridge (fabric domain) carries one AHB access at a time over a four-phase ``req``/``ack`` handshake. ``addr``,
``write`` and ``wdata`` are stable while ``req`` is high, and ``rdata`` and
``err`` are stable while ``ack`` is high. ``core_busy`` is a core-domain
flip-flop that is high during core reset and the sweep; the bridge
synchronizes it and answers ERROR while it is set.

Events
------

Each unit drives single-cycle event bits into the register block, which
counts each in a 32-bit counter. Their indices are in ``tpf_pkg``.
