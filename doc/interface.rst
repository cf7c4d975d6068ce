Interface
=========

This page gives what ``quartzsite_tpf`` does at its ports and registers,
fully enough to verify from. The design itself is described in
:doc:`specification`. Where a cycle-level rule still has to be read from the
RTL, the place is marked "Pending from the RTL" and the testbench must not
depend on it until it is filled in.

Ports
-----

Budgets are the external delay in the functional mode, counted from the mean
clock arrival at the port registers. In the shift mode every port has 3.0 ns
each way against the 10 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 17 7 8 11 10 47

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - -
     - -
     - core clock, 1.176 ns
   * - ``fabric_clk``
     - 1
     - in
     - -
     - -
     - register bus clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - -
     - core domain reset, active low, at least 4 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - -
     - bridge reset, active low, at least 4 ``fabric_clk`` cycles
   * - ``scan_en``
     - 1
     - in
     - -
     - -
     - 1 in the shift mode; also the ICG test enable
   * - ``scan_in``
     - 16
     - in
     - both
     - 0.530 ns
     - chain inputs; [14:0] core domain, [15] fabric domain
   * - ``scan_out``
     - 16
     - out
     - both
     - 0.470 ns
     - chain outputs, same split
   * - ``train_valid``
     - 1
     - in
     - core_clk
     - 0.530 ns
     - a training record is offered
   * - ``train_ready``
     - 1
     - out
     - core_clk
     - 0.470 ns
     - high in every cycle outside core reset and the sweep
   * - ``train_data``
     - 64
     - in
     - core_clk
     - 0.530 ns
     - training record
   * - ``fb_valid``
     - 1
     - in
     - core_clk
     - 0.530 ns
     - a feedback record, taken in every cycle it is high
   * - ``fb_data``
     - 48
     - in
     - core_clk
     - 0.530 ns
     - feedback record
   * - ``pf_valid``
     - 1
     - out
     - core_clk
     - 0.470 ns
     - a prefetch request, one per cycle it is high
   * - ``pf_data``
     - 50
     - out
     - core_clk
     - 0.470 ns
     - prefetch request
   * - ``pf_credit``
     - 1
     - in
     - core_clk
     - 0.530 ns
     - one credit returned per cycle it is high
   * - ``ahb_hsel``
     - 1
     - in
     - fabric_clk
     - 1.0 ns
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - fabric_clk
     - 1.0 ns
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - fabric_clk
     - 1.0 ns
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric_clk
     - 1.0 ns
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - fabric_clk
     - 1.0 ns
     - must be 3'b010 (word)
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric_clk
     - 1.0 ns
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - fabric_clk
     - 1.0 ns
     - bus ready (the previous transfer is complete)
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric_clk
     - 1.0 ns
     - slave ready, a flip-flop
   * - ``ahb_hresp``
     - 1
     - out
     - fabric_clk
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric_clk
     - 1.0 ns
     - read data

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record
     - Fields
   * - ``train_data``
     - [63:24] line address, [23:2] PC hash, [1] hit, [0] prefetch hit
   * - ``fb_data``
     - [47:8] line address, [7:1] stream, [0] used (0 means evicted unused)
   * - ``pf_data``
     - [49:10] line address, [9:3] stream, [2] chained, [1:0] chain
       confidence (0 when chained is 0)

A training record is accepted in a cycle with ``train_valid`` and
``train_ready`` both high. Its stream is PC hash[6:0].

.. list-table:: What a training record does
   :header-rows: 1

   * - hit
     - prefetch hit
     - Trains (appended)
     - Looks up the index
     - Confirms
   * - 0
     - 0
     - yes
     - yes
     - no
   * - 0
     - 1
     - yes
     - yes
     - yes
   * - 1
     - 1
     - yes
     - no
     - yes
   * - 1
     - 0
     - no
     - no
     - no

A record that trains appends its line to its stream unless the line equals
the stream's last appended line. A record whose PC hash[21:7] differs from its
stream's owner takes the stream over and starts it at (0,0), lap 0.

Registers
---------

The registers are 32-bit words on the AHB-Lite port at 12-bit byte offsets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0003
     - [0] ENABLE: 0 frees every context at once and allocates none, while
       training, learning and feedback go on. [1] CHAIN_ENABLE: 0 means
       contexts never hop.
   * - 0x004
     - DEGREE
     - RW
     - 4
     - [3:0] stored as written. The effective value is 1 if 0 and 8 if above
       8.
   * - 0x008
     - QUIET
     - RW
     - 64
     - [15:0] cycles without a record after which a stream is flushed (0 acts
       as 1)
   * - 0x00C
     - LEARN_WINDOW
     - RW
     - 32
     - [15:0] a successor allocated at most this many cycles after the
       predecessor's latest record is learned
   * - 0x010
     - TIMEOUT
     - RW
     - 1024
     - [15:0] cycles without a confirmation after which a context is freed
       (0 acts as 1)
   * - 0x014
     - CONF_MIN
     - RW
     - 1
     - [1:0] least confidence for a hop
   * - 0x018
     - ID
     - RO
     - 0x5154_5046
     - constant
   * - 0x01C
     - COUNTER_CLEAR
     - WO, reads 0
     - -
     - writing 1 to bit i clears counter i; a clear wins over an event in
       the same cycle
   * - 0x040 + 4i, i = 0 to 15
     - COUNT_i
     - RO
     - 0
     - 32-bit event counters, wrapping

Unused bits read 0. A write to a read-only register is ignored with OKAY.

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 20 72

   * - i
     - Name
     - Counts
   * - 0
     - RECORDS
     - accepted records that train
   * - 1
     - MISSES
     - accepted records with hit = 0 (lookups asked)
   * - 2
     - LOOKUP_HITS
     - lookups that hit the index, whether or not a context is allocated
   * - 3
     - LOOKUP_DROPS
     - lookups dropped because an urgent insert took their cycle
   * - 4
     - INSERTS
     - index inserts written
   * - 5
     - INSERT_DROPS
     - inserts dropped because the insert queue was full
   * - 6
     - HIST_WRITES
     - history words written (full words and padded words at a flush)
   * - 7
     - HIST_DROPS
     - history words dropped because the write queue was full
   * - 8
     - CHAIN_LEARNS
     - learning requests applied to the chain table
   * - 9
     - CHAIN_DROPS
     - learning requests and confidence updates dropped because the chain
       update queue was full
   * - 10
     - HOPS
     - hops taken by contexts
   * - 11
     - REQUESTS
     - requests sent (cycles with ``pf_valid`` high)
   * - 12
     - FILTER_DROPS
     - offered positions dropped by the filter
   * - 13
     - FB_USED
     - feedback records with used = 1
   * - 14
     - FB_UNUSED
     - feedback records with used = 0
   * - 15
     - CONTEXTS
     - contexts allocated

Register access
~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high at a ``fabric_clk`` edge. IDLE and BUSY transfers get a zero-wait OKAY.
A NONSEQ or SEQ transfer is carried to the core domain over the handshake, so
``ahb_hreadyout`` is low from the first data-phase cycle until the answer.
Because ``ahb_hreadyout`` is a flip-flop, its next value is computed from the
unregistered ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``.

An access gets ERROR (the two-cycle AHB error response: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout``
high) when:

* its offset is not in the table above,
* ``ahb_hsize`` is not 3'b010, or ``ahb_haddr[1:0]`` is not 0,
* the core domain is in reset or sweeping, or a core reset arrived while the
  access was open.

Pending from the RTL: the number of wait states of a read and of a write,
and the cycle of the error response after the address phase.

Prefetch requests
-----------------

Which requests a trigger produces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A demand miss whose line hits the index is a trigger, with the owner and word
of the lowest hitting way. It allocates a context unless ``CTRL.ENABLE`` is 0
or a context already replays that stream and word (the word that holds the
next position that context will offer). A free context is taken first, or
else the one allocated longest ago, which then stops.

The context checks slot 0 of the trigger word against the trigger line and
the word's owner bits against the trigger's owner PC hash[13:7], and ends at
once on a difference. It then offers, in this order:

1. slots 1 and 2 of the trigger word,
2. the slots of each following word of the stream's region, in order and
   wrapping from word 7 to word 0, while the word has the trigger word's
   owner bits and lap (the opposite lap after a wrap),
3. after a hop, the successor's start position and the positions after it,
   under the same rules, with the lap of the successor's start word.

A hop happens right after the end position of the selected chain entry is
offered (at once if the trigger position is the end position) and only while
``CTRL.CHAIN_ENABLE`` is 1. The selected entry is the valid way in the
stream's chain set whose predecessor equals the stream's owner and whose
confidence is at least ``CONF_MIN``, the higher confidence first and way 0 on
a tie. The context reads it when it starts and after every hop, and waits
for the answer before it moves past any position. Every offered position
goes through the filter and then counts against ``DEGREE`` if it is sent.

A context moves on as soon as it has offered a position, whether or not it
may send the next one. So a hop is taken, counted and logged right after the
end position is offered, even while the context holds ``DEGREE`` unconfirmed
requests, and a context whose next word fails the check is freed right after
it offers its last position. A hop into a start word with other owner bits
is counted and logged, and the context then ends.

Requests of a context's own stream carry chained = 0 and confidence 0.
Requests after a hop carry chained = 1, the successor's stream, and the
confidence that the entry had when it was read.

Example: stream A has appended A0 to A8 in words 0 to 2, and the chain table
holds A, end (2,2), to B, start (0,0), at confidence 1. A miss on A0 sends
A1, A2, ... A8 with chained = 0, then B0, B1, ... with chained = 1 and
confidence 1, as far as ``DEGREE`` and the confirmations allow, until B's
region ends or B hops again.

Order
~~~~~

Requests of one context leave in the order above. The order between the
requests of different contexts is free (round-robin over the contexts in the
RTL), and so is the choice between two identical lines offered by two
contexts: whichever passes the filter first is sent and the other is dropped.

Confirmations and DEGREE
~~~~~~~~~~~~~~~~~~~~~~~~

A context holds every request it sends, with the request's stream, until it
is confirmed, and it sends nothing while it holds ``DEGREE`` unconfirmed
requests. A training record with prefetch hit = 1 from stream ``s`` confirms
the oldest unconfirmed request of stream ``s`` in every context that holds
one, whichever stream the context replays now. A record from a stream with no
unconfirmed request confirms nothing and is not remembered. The confirmation
takes effect in the cycle after the record is accepted.

Pending from the RTL: the first cycle in which a context may send after a
confirmation.

A context is freed when its stream ends without a hop, when ``TIMEOUT``
cycles pass without a confirmation (counted from its allocation or its latest
confirmation), or when ``CTRL.ENABLE`` is written 0. Its unconfirmed requests
are forgotten.

Filter
~~~~~~

An offered position is dropped (and counted) if its line equals the line of
one of the last ``FILTER_DEPTH`` requests that passed the filter, and that
includes a request still waiting in the output register. A line that passes
enters the filter, the oldest entry leaving. The filter holds lines only, so a
line is dropped whatever its stream or chained bit. It is emptied by a core
reset only.

Pending from the RTL: whether a line that passed exactly ``FILTER_DEPTH``
requests ago is still compared. Tests keep repeats at least 10 requests away
from that boundary.

Credits
~~~~~~~

The block holds 8 credits after a core reset and sends a request only with a
credit in hand. Every cycle with ``pf_credit`` high returns one credit. A
credit returned in cycle ``c`` can be used by a request that leaves in cycle
``c + 2``, so the L2 must return each credit at most 6 cycles after its
``pf_valid`` to keep 1.0 requests a cycle (see :doc:`integration`). The L2
must never return more credits than it has received. A request that has
passed the filter waits in the output register for a credit, and the issue
arbiter stops while it waits.

Latency
~~~~~~~

A trigger accepted in cycle 0 raises ``pf_valid`` with its first request in
cycle 7 when no other context is sending and a credit is in hand. The limit is
8 cycles.

Pending from the RTL: the cycle of a hop's first request after the end
position is sent, with the chain answer already there.

Chain learning and feedback
---------------------------

A stream is allocated when it claims an active slot (its first record after
a reset, after a flush, or after it was written back from a full quiet list)
and when a record of another owner takes it over.
Every active or quiet stream without a note notes the first stream allocated
after its own latest record, that stream's start position (its tail when
allocated) and the time, and the stream it displaces notes it too. A stream's
own record clears its note.

A stream that sees no record for ``QUIET`` cycles is flushed. If its noted
successor was allocated at most ``LEARN_WINDOW`` cycles after the stream's
latest record, the chain table learns (owner, end position, successor,
start position), the end position being that of its last appended line. Its
partial word is padded with its last line, written and inserted, and the
tail moves to the next word. An entry pushed out of a full quiet list is not
flushed and learns nothing.

Learning follows the rules in :doc:`specification`: the same predecessor and
successor overwrite their positions and keep their confidence, an invalid way
takes a new entry at confidence 1, and otherwise the weaker way is replaced
if at most 1 or lowered by one.

A feedback record for stream ``s`` finds the newest of the last 8 logged hops
into ``s``, raises (used = 1) or lowers (used = 0) the confidence of the chain
entry in that set and way, saturating at 3 and 0, and removes the hop from
the log. Feedback that finds no hop changes no entry and is still counted.
The line address of a feedback record is not used. A hop enters the log when
the context takes it, whether or not any of the successor's lines is sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Records of one stream in consecutive cycles, including a new stream
     - Exactly as if they were taken one at a time: the second is appended
       after the first, in the same slot, and no history word is lost.
   * - A stream that returns one or two cycles after its eviction
     - Exactly as if taken one at a time: the stream continues from the
       state it was evicted with, its partial word included.
   * - A lookup of a line whose word completes in the same or a recent
       cycle
     - The lookup hits only if the insert was written before the lookup
       reads the index. Pending from the RTL: the least number of cycles
       from the record that completes a word to a lookup that sees its
       insert. Tests leave 20 cycles.
   * - A lookup and an insert in the same cycle
     - The lookup takes the index, unless the insert queue is full, in which
       case the insert takes it and the lookup is dropped and counted.
   * - A history write and a replay read of the same word
     - The write wins the bank and the read is retried, so a context sees
       the word either before or after the write, and which one is free.
       Tests leave 20 cycles between the record that completes a word and
       any read of it.
   * - Two contexts that offer the same line
     - One request is sent and the other is dropped by the filter; which
       context sends it is free.
   * - A trigger for a stream and word that a context replays now
     - No context is allocated, and the lookup hit is counted.
   * - A chain learning update and a chain read of the same set
     - Reads go first. A read sees the entry either before or after the
       update, and which one is free.
   * - Feedback and a hop into the same stream in the same cycle
     - The feedback is applied first, so it cannot find that hop.
   * - A confirmation and a request of the same stream in the same cycle
     - Whether that request can be the one confirmed is free. Tests leave 20
       cycles between a request and the record that confirms it.
   * - A credit returned while the credit count is 8
     - Not allowed (the L2 returns one per request).
   * - Two flushes or a flush and a full word in the same cycle
     - Both are queued, in an order that is free. A full queue drops and
       counts.
   * - An AHB access against a core reset
     - Answered ERROR, whether it was open when the reset arrived or started
       during the reset or the sweep. A write is not performed.
   * - An AHB access against a fabric reset
     - An access open when the fabric reset arrives may or may not have been
       performed in the core domain, and its response is lost. No transfer
       is taken while the bridge is in reset.
   * - A register write and an event in the same cycle
     - A counter clear wins over the event. A configuration write takes
       effect in the next cycle.

Resets at the ports
-------------------

``core_rst_n`` and ``fabric_rst_n`` are sampled by two-flop synchronizers.
The internal reset of a domain starts at the second clock edge after its pin
falls and ends at the second edge after its pin rises, and every port of the
domain acts on it from the next cycle.

* Training: ``train_ready`` is low from the first cycle of the internal core
  reset until the sweep ends, 256 cycles after the internal reset ends, and
  nothing is accepted meanwhile. Records accepted before ``train_ready``
  falls may be lost.
* Feedback and credits: ignored from the first cycle of the internal core
  reset until the sweep ends. The credit count is 8 when the sweep ends, and
  the L2 (which shares ``core_rst_n``) must not return credits for requests
  sent before the reset.
* Requests: ``pf_valid`` is low from the first cycle of the internal core
  reset until the first trigger after the sweep.
* AHB-Lite: while the bridge is in reset, ``ahb_hreadyout`` is high,
  ``ahb_hresp`` is OKAY and no transfer is taken. After a fabric reset alone
  the bridge inserts wait states on a new access until the acknowledge of a
  handshake that was open has fallen. While the core domain is in reset or
  sweeping, every access gets ERROR.

Pending from the RTL: the exact cycle after ``train_ready`` rises and the
first ``fabric_clk`` edge after ``fabric_rst_n`` rises at which an access is
taken.

Test vectors
------------

The reference model (``model/tpf_model.py``) follows this page at the level
of transactions, with time in ``core_clk`` cycles. Its latencies are
assumptions gathered in one place: a trigger accepted in cycle 0 is looked up
in cycle 1, allocates its context in cycle 3, offers in cycle 5 and sends in
cycle 7, a context offers at most one position a cycle, the arbiter takes one
offer a cycle, a confirmation or feedback takes effect one cycle after its
record, and a credit comes back 8 cycles after its request. The model is
exact where this page is exact, and approximate where the outcome depends on
pipeline timing (queues that fill, order between contexts). Its generator
writes only cases whose requests and counters stay the same when those
latencies are varied, when the next history word is read early or late, and
when ``FILTER_DEPTH`` is 32 or 48.

The reference model writes directed vectors into ``tests/cases``. A
``.stim`` file has one event a line, ``GAP KIND HEX``, where ``GAP`` is the
number of idle ``core_clk`` cycles before it (decimal) and ``KIND`` is ``T``
(training record, 16 hex digits of ``train_data``), ``F`` (feedback, 12 hex
digits of ``fb_data``) or ``W`` (register write ``W ADDR DATA`` in hex, made
through AHB before the stimulus, its gap ignored). A ``.exp`` file has ``P
HEX`` (13 hex digits of ``pf_data``) for every request in the expected order,
then ``C INDEX VALUE`` for counters read at the end. A line ``ORDER FREE``
before the ``P`` lines makes the comparison a multiset. Lines starting with
``#`` are comments. The testbench plays each record with ``train_valid`` for
one cycle after ``train_ready`` has risen, returns every credit 6 cycles
after its ``pf_valid``, and waits at least 2,000 idle cycles before it reads
the counters.
