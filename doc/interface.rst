Interface
=========

This page gives what ``quartzsite_tpf`` does at its ports and registers,
fully enough to verify from. The design itself is described in
:doc:`specification`. Cycle numbers count ``core_clk`` cycles from the cycle
in which a record is accepted (cycle 0), unless a rule says otherwise.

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
     - bridge reset, active low, at least the longer of 4 ``fabric_clk``
       cycles and 1 ``fabric_clk`` + 5 ``core_clk`` cycles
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
the last line recorded for that stream, a rule that holds across flushes,
write-backs and returns from the quiet list. Such a record is still counted
and is the stream's latest record for every other rule. A record whose PC
hash[21:7] differs from its stream's owner takes the stream over and starts it
at (0,0), lap 0. The old owner's partial word and noted successor are dropped
without a flush, and the new owner's first line is always recorded.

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
       contexts never hop. [2] TRIGGER_REPEAT, in the metal-only revision
       only (reset 0): 1 sends the trigger-word positions that repeat the
       trigger line, as release 1.0 does. In the other levels bit 2 is
       ignored and reads 0.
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
       predecessor's latest record is learned. The value is compared when the
       successor is noted, so a write does not apply to a note made before it.
   * - 0x010
     - TIMEOUT
     - RW
     - 1024
     - [15:0] cycles without a confirmation after which a context is freed
       (0 acts as 1). A context loads it at its allocation and at each
       confirmation, so a write applies from a context's next allocation or
       confirmation.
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
* the core domain is in reset or sweeping, or a core reset reached the
  register block before it acknowledged the access (see Resets at the
  ports).

The number of wait states depends on where the two synchronizers of the
handshake resolve, so the testbench must accept any count in the ranges
below. A simulation of the RTL gives 5 for a read and 6 for a write.

.. list-table:: Wait states at 1.176 and 2.5 ns
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Wait states
     - Response
   * - IDLE or BUSY transfer, or ``ahb_hsel`` low
     - 0
     - OKAY
   * - register access that finds the handshake idle
     - 4 or 5, at most 6
     - OKAY
   * - register access right after another one
     - 5 to 7, at most 9
     - OKAY
   * - first access after a fabric reset whose address phase ends at the
       third or fourth ``fabric_clk`` edge after ``fabric_rst_n`` rises
     - 2 more than above at the third edge, 1 more at the fourth
     - OKAY
   * - ``ahb_hsize`` not 3'b010, or the core domain in reset or sweeping
     - 1
     - then the two-cycle ERROR
   * - offset not in the map, or ``ahb_haddr[1:0]`` not 0
     - as a register access
     - then the two-cycle ERROR

A write to ID or a counter is ignored with OKAY after the usual wait states.
An acknowledge left over from an access that a fabric reset cut off never
completes an access. It only adds wait states to the next one.

Prefetch requests
-----------------

Which requests a trigger produces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A demand miss whose line hits the index is a trigger, with the owner and word
of the lowest hitting way. It allocates a context unless ``CTRL.ENABLE`` is 0
or a context already replays that stream and word (the word that holds the
next position that context will offer). A free context is taken first, or
else the one allocated longest ago, which then stops and drops any position
it had waiting.

The context checks slot 0 of the trigger word against the trigger line and
the word's owner bits against the trigger's owner PC hash[13:7], and ends at
once on a difference, whichever of the trigger word's read and the chain
answer arrives first. Such a context sends nothing and takes no hop, so
neither ``HOPS`` nor the hop log changes. Otherwise it offers, in this order:

1. slots 1 and 2 of the trigger word,
2. the slots of each following word of the stream's region, in order and
   wrapping from word 7 to word 0, while the word has the trigger word's
   owner bits and lap (the opposite lap after a wrap),
3. after a hop, the successor's start position and the positions after it,
   under the same rules, with the lap of the successor's start word, unless
   that word is one that the sweep wrote (see below).

A hop happens right after the end position of the selected chain entry is
offered (at once if the trigger position is the end position, as soon as the
trigger word has passed its check) and only if ``CTRL.CHAIN_ENABLE`` is 1 in
the cycle in which the end position is offered. The selected entry is the
valid way in the stream's chain set whose predecessor equals the stream's
owner and whose confidence is at least ``CONF_MIN`` (as it is in the cycle
after the read is granted), the higher confidence first and way 0 on a tie.
The context reads it when it starts and after every hop, and waits for the
answer before it moves past any position. Every offered position goes through
the filter and then counts against ``DEGREE`` if it is sent.

A context moves on as soon as it has offered a position, whether or not it
may send the next one. So a hop is taken, counted and logged right after the
end position is offered, even while the context holds ``DEGREE`` unconfirmed
requests, and a context whose next word fails the check is freed right after
it offers its last position. A hop into a start word with other owner bits,
or with lap 1 and line 0 in slot 0, is counted and logged, and the context
then ends without offering from it. The sweep after a core reset writes
exactly such a word (lap 1, owner bits 0, lines 0) everywhere, and a new
stream's first lap is 0, so neither a walk nor a hop reaches a word that has
not been written since the core reset. A real start word with lap 1 and
line 0 in slot 0 ends the hop in the same way, whatever the successor's owner
bits: line 0 recorded first in a word on any pass of its stream that writes
lap 1 (the second, the fourth and so on). Only the hop is lost.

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
In the functional revision a context's trigger-line drop does not enter the
filter, so there the other context's copy can still be sent.

Confirmations and DEGREE
~~~~~~~~~~~~~~~~~~~~~~~~

A context holds every request it sends, with the request's stream, until it
is confirmed, and it sends nothing while it holds ``DEGREE`` unconfirmed
requests. A training record with prefetch hit = 1 from stream ``s`` confirms
the oldest unconfirmed request of stream ``s`` in every context that holds
one, whichever stream the context replays now. A record from a stream with no
unconfirmed request confirms nothing and is not remembered. A record accepted
in cycle ``r`` sees only requests whose ``pf_valid`` was high in cycle ``r``
or earlier, and its confirmation takes effect in cycle ``r + 1``. A context
held at ``DEGREE`` can send its next request in cycle ``r + 4`` at the
earliest. A position waiting in the issue register counts against
``DEGREE`` too, so a context never has more than ``DEGREE`` requests sent and
unconfirmed. A context that holds ``DEGREE`` unconfirmed requests offers
nothing, so it skips no filtered position and reaches no new end position
until a confirmation lets it offer again, and ``TIMEOUT`` can free it first.
A hop due for an end position that it has already offered is still taken, as
described above.

A context is freed when its stream ends without a hop, when the filter has
dropped 48 of its offers in a row (see Filter), when ``CTRL.ENABLE`` is
written 0, or at the end of cycle ``a + TIMEOUT``. Here ``a`` is the cycle in
which the context was allocated (cycle 3 after its trigger) or in which its
latest confirmation took effect (``r + 1``), so the context's last cycle is
``a + TIMEOUT``. ``TIMEOUT`` is the value that the context loaded in cycle
``a``, and a later write does not shorten or lengthen that wait. Its
unconfirmed requests are forgotten.

Filter
~~~~~~

An offered position is dropped (and counted) if its line equals the line of
one of the last ``FILTER_DEPTH`` requests sent, where ``FILTER_DEPTH`` is 48.
The line of the 48th most recent request still drops it, and that of the 49th
does not. A line enters the filter when its request is sent, the oldest entry
leaving. The filter holds lines only, so a line is dropped whatever its
stream or chained bit. It is emptied by a core reset only.

A context ends when the filter has dropped 48 of its offers in a row
(``FILTER_DEPTH``) with no request of its own sent in between, and every
request that it sends starts the count again. A walk whose positions are all
in the filter, for example a loop of chained streams that have all been sent
recently, therefore gives up its issue cycles, chain reads and hop-log
entries within 48 offers instead of holding them until ``TIMEOUT``. The count
does not change while ``DEGREE`` keeps the context from offering.

In the functional revision a position of a context's trigger word that
repeats the trigger line is dropped too, whatever the filter holds (see
Trigger-line drops in the functional revision).

Trigger-line drops in the functional revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (``quartzsite_tpf`` and the floorplan revision
``quartzsite_tpf_eco``) offers every position after the trigger, so a trigger
word that repeats its trigger line sends a request for the line that the
demand miss is already fetching. The functional revision
``quartzsite_tpf_eco2`` adds one rule to the filter: while a context offers
the positions of its trigger word, a position whose line equals the trigger
line is dropped exactly as a filter hit is. It sends no request, takes no
credit and no ``DEGREE`` budget, and counts in ``FILTER_DROPS``. The context
then moves on as after any offer. Positions of the following words, and every
position after a hop, are offered as in 1.0, even where they hold the trigger
line again.

Three cases show the difference. In each, stream S has PC hash ``p`` and a
later demand miss on the first line of the word triggers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trigger word
     - Release 1.0
     - Functional revision
   * - {L, L, L}: S flushed with one line L, so the word was padded and L
       inserted; a miss on L triggers
     - Sends L (slot 1); slot 2 is a filter hit. ``REQUESTS`` +1,
       ``FILTER_DROPS`` +1
     - Drops slots 1 and 2 as trigger-line repeats. ``REQUESTS`` +0,
       ``FILTER_DROPS`` +2
   * - {A, L, L}: S flushed with two lines A and L; a miss on A triggers
     - Sends L (slot 1); slot 2 is a filter hit
     - The same: L is not the trigger line
   * - {L, M, N}: S flushed with {L, L, L}, then recorded M and N, which
       completed the same word (written and inserted again); a miss on L
       triggers
     - Sends M and N
     - The same

In each case the walk then goes on to the following word as in 1.0. The
{L, L, L} counts hold where no selected chain entry ends at the trigger
position; where one does (the flush that padded the word often learned it),
the context hops at once in both releases and nothing is offered from the
word. A trigger on a padded word in the revision costs one issue cycle a slot
and no request or credit, where 1.0 spent one request and one credit. The
dropped line does not enter the filter, so another context that walks into
the same word can still send it.

The metal-only revision ``quartzsite_tpf_eco3`` keeps this rule by default
and adds ``CTRL.TRIGGER_REPEAT`` (bit 2) to switch it off. With the bit 0 it
behaves as the functional revision in every case above. With the bit 1 it
sends and counts as release 1.0 does: {L, L, L} sends L from slot 1 and drops
slot 2 as a filter hit, and {A, L, L} sends L. The bit resets to 0 with a core
reset and reads back in ``CTRL``. A fabric reset alone leaves it as it is, and
a ``CTRL`` write that a fabric reset cuts off may or may not have reached it,
as for any register (see Resets at the ports).

The bit acts on the position that is in the issue register. In every cycle in
which a trigger-word position that repeats the trigger line waits there, the
bit's value in that cycle decides whether the position is dropped (0) or
offered to the filter (1). A write therefore takes effect from the cycle after
the register block writes it, as the other bits of ``CTRL`` do, also for a
context that is in the middle of its trigger word: that context's slots that
leave the issue register before that cycle follow the old value, and the rest
follow the new one. A position dropped before the write is not offered again.

Every ``CTRL`` write sets all three bits. Software that clears or sets
``ENABLE`` or ``CHAIN_ENABLE`` must write bit 2 as it wants it, for example by
reading ``CTRL`` first, and must write 0 there unless it means to restore
1.0's rule. Release 1.0 and the functional revision ignore bit 2, so software
written for them that writes 1 there sets the bit in this revision.

Credits
~~~~~~~

The block holds 8 credits after a core reset and sends a request only with a
credit in hand. Every cycle with ``pf_credit`` high returns one credit. A
credit returned in cycle ``c`` can be used by a request that leaves in cycle
``c + 2``, so the L2 must return each credit at most 6 cycles after its
``pf_valid`` to keep 1.0 requests a cycle (see :doc:`integration`). The L2
must never return more credits than it has received.

A position taken by the issue arbiter without a credit in hand waits in the
issue register, ahead of the filter, and the arbiter takes nothing else
meanwhile. It is compared with the filter again in every cycle. If it becomes
a duplicate it is dropped and counted at once, credit or not, and the arbiter
then stays idle for one cycle. If its context is freed while it waits
(``TIMEOUT``, ``CTRL.ENABLE`` written 0, or taken over by a new trigger), it
is discarded without being counted, unless its credit check passes in the
context's last cycle. It then loads the output register in that cycle and is
sent in the next, after the context has been freed. A context whose stream
ends stays until its last position has left the issue register.

Latency
~~~~~~~

A trigger accepted in cycle 0 raises ``pf_valid`` with its first request in
cycle 7 when no other context is sending and a credit is in hand. The limit is
8 cycles.

After a context's first request there is one idle cycle before its second. A
hop sends the successor's start position 2 cycles after the request of the
end position, and the next position 3 cycles after that, when the successor's
chain entry has been read. A trigger whose position is itself the end
position hops as soon as the trigger word has passed its check, and its first
request (the successor's start position) leaves in cycle 12. One hop is taken
a cycle over all contexts, lowest context first, whatever ``DEGREE`` allows.

Chain learning and feedback
---------------------------

A stream is allocated by every training record that does not find it in an
active slot under the same owner: a claim from the stream table, a return
from the quiet list, or an owner change. Every active or quiet stream without
a note notes the first stream allocated after its own latest record, with
that stream's start position and the allocation cycle. The start position
is where the successor will record its next line, as the stream table has it
then, (0,0) for a new owner. The stream that the newcomer displaces notes it
too, and a stream's own record clears its note.

Every training record makes its stream the most recently used, a repeated
line and a return from the quiet list included. A stream that is not in a
slot takes a free slot if fewer than 8 are active, or the slot of the least
recently used stream if that stream is flushed in the same cycle. Otherwise
the least recently used stream moves to the quiet list. When this eviction
finds the quiet list full, the list's oldest entry is written back to the
stream table without a flush, or flushed if it has already expired. A return
from the quiet list in the same cycle makes room. A written-back stream keeps
its partial word in the table and loses its note, so it learns nothing until
it returns.

With Q = max(``QUIET``, 1), a stream whose latest record was accepted in
cycle ``t`` and that has no record in cycles ``t + 1`` to ``t + Q`` is
flushed, whether it is in a slot or in the quiet list. A record in cycle
``t + Q`` keeps it. At most one stream is flushed a cycle, the one with the
oldest latest record first, and its learning request and padded word leave
at the earliest in cycle ``t + Q + 3``. At the flush:

* the chain table learns (owner, end position, successor's owner, start
  position) if the successor was allocated before the flush cycle
  and at most ``LEARN_WINDOW`` cycles after ``t``, as ``LEARN_WINDOW`` was
  when the successor was noted, the end position being that of the stream's
  last recorded line;
* a partial word that has gained a line since it was last written is
  padded with its last line, one line L as {L, L, L} and two lines A, L as
  {A, L, L}, written to history with the stream's owner bits and lap, and
  its first line is inserted into the index;
* the stream leaves its slot or list entry, so its next record allocates it
  again.

The tail does not move at a flush (the reason is given in
:doc:`specification`). The partial word stays in the stream's state, so the
stream's next lines complete the same word, which is then written and
inserted again like any full word. For example, a stream with word 0 full
and A in word 1 is flushed and writes {A, A, A}. If it returns with A only,
nothing is appended and its next flush writes nothing. Its next lines B and
C complete word 1 as {A, B, C}, and the index then holds two entries for A,
both pointing at word 1. A successor noted by another stream when it returns
has the start position (1,1).

Learning follows the rules in :doc:`specification`: the same predecessor and
successor overwrite their positions and keep their confidence, an invalid
way takes a new entry at confidence 1, and otherwise the weaker way is
replaced if at most 1 or lowered by one. ``CHAIN_LEARNS`` counts every
learning request written, one that only lowers a stronger way included.

The chain table applies one read-modify-write at a time, and each takes at
least 3 cycles. Its read and its write each need a cycle in which no context
read is granted, so context reads go first and can hold an update back. A
learning request in cycle ``L`` is written in cycle ``L + 3`` when the table
is idle. Learning requests wait in a queue of 4 and confidence updates in a
queue of 2, each entry counting until its write is done, and the two queues
take turns when both hold work. A request that meets a full queue is dropped
and counted in ``CHAIN_DROPS``, even if an entry leaves in that cycle.
Learning requests that come at most once every 3 cycles are therefore never
dropped while no context reads the chain table.

The chain unit logs the last 8 hops that contexts take (successor stream,
set and way). A feedback record for stream ``s`` takes the newest logged hop
into ``s`` that has not been used yet, marks it used and queues a confidence
update of that set and way, up for used = 1 and down for used = 0,
saturating at 3 and 0. The update is written only if the way is still valid
and its successor's hash[6:0] equals ``s``, and otherwise nothing is written.
A used hop keeps its place in the log until 8 newer hops push it out, and it
stays used even if its update is dropped. Feedback that finds no hop changes
nothing. Every feedback record is counted in ``FB_USED`` or ``FB_UNUSED``,
and its line address is not used. A hop enters the log when the context
takes it, whether or not any of the successor's lines is sent.

Dropped work
------------

Each drop counter is exact where the inputs of its queue and the resource
that drains it are known cycle by cycle, and only bounded elsewhere. The
exact rules below use these times, counted from the cycle in which a record
is accepted:

* the lookup of a miss accepted in cycle ``r`` takes the index in cycle
  ``r + 1``,
* a full word completed by the record of cycle ``r`` reaches the history
  writer in cycle ``r + 2``, and the padded word of a stream flushed in cycle
  ``f`` reaches it in cycle ``f + 1`` (``f`` is ``t + Q + 1`` for a stream
  whose latest record was in cycle ``t``, when no older stream expires with
  it). Either word can be written from the next cycle on.

The history writer has a history queue and an insert queue of 4 words each.
Every word it takes goes into both, the history word and the insert of its
first line, and when a full word and a padded word arrive in one cycle the
full word goes first. In each cycle, ahead of the arrivals:

* the history queue writes its oldest word, because a history write always
  wins its bank,
* the insert queue writes its oldest insert if no lookup wants the index. A
  lookup takes the index instead, unless 4 inserts are queued, in which case
  the oldest insert takes it and the lookup is dropped (``LOOKUP_DROPS``).

A word or insert that arrives while 4 are still queued after that is dropped
(``HIST_DROPS``, ``INSERT_DROPS``). A full queue always writes, so only the
second word of a cycle, a padded one, can be dropped. The history word and
the insert of one word are dropped independently, and the history word of a
dropped insert can still be replayed by a context that walks into it.

.. list-table:: Exact drop counts and the runs that check them
   :header-rows: 1
   :widths: 18 46 36

   * - Counter
     - Case
     - Checked in
   * - ``LOOKUP_DROPS``
     - ``n`` misses of one stream, one a cycle, on an idle index
     - registers run (``n`` = 60), drops run (13, 14, 17), vector
       ``lookup_drops``
   * - ``INSERT_DROPS``
     - a padded word beside a full word while misses keep the insert queue
       at 3 or 4, or ``n`` cycles with a flush beside a full word on an idle
       index
     - vectors ``insert_drop`` and ``history_drops``, drops run
   * - ``HIST_DROPS``
     - ``n`` cycles in a row with a flush beside a full word
     - vector ``history_drops``, drops run (``n`` = 3, 4, 6, 8)
   * - ``CHAIN_DROPS``
     - a burst of learning requests or confidence updates with no context
       reading the chain table
     - registers run (9 requests), drops run (4, 5, 6, 8, 12 requests and
       the cases ``learn_burst`` and ``feedback_burst``)
   * - ``FILTER_DROPS``
     - repeats of the last 48 lines sent (see Filter)
     - vectors, drops run

Lookups in a burst of misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take ``n`` misses of one stream, one a cycle, from cycle 0, with the index
otherwise idle. The lookups take cycles 1 to ``n``, and the insert of word
``j`` can be written from cycle ``3j + 5``. Words 0 to 3 wait, so 4 inserts
are queued in cycle 14, which drops that cycle's lookup and writes word 0.
From then on every word that can be written by cycle ``n`` fills the queue
again and takes one lookup, so ``LOOKUP_DROPS`` rises by the number of words
``j >= 3`` with ``3j + 5 <= n``, which is ``max(0, (n - 5) // 3 - 2)``. That
is 0 for ``n = 13``, 1 for 14, 2 for 17 and 16 for 60. No more than one word
a cycle arrives, so ``INSERT_DROPS`` and ``HIST_DROPS`` stay at 0, and
``INSERTS`` and ``HIST_WRITES`` rise by 20 for ``n = 60``.

A dropped lookup is lost with its trigger. In the vector ``lookup_drops``,
stream B misses 13 times, a probe misses on the first line of an earlier
stream A, B misses once more and the probe misses on that line again, all in
consecutive cycles. The probe's first lookup falls in cycle 14 and is
dropped, its second one hits, so one context replays A. B's later words take
four more lookups, 5 in all.

A padded word's insert
~~~~~~~~~~~~~~~~~~~~~~

While a burst of misses goes on, the insert queue holds 3 or 4 inserts once
it has first filled: 4 in the cycle after a word arrives, which then takes
the lookup's cycle, and 3 otherwise. A padded word that arrives in the same
cycle as a full word then finds 4 queued and loses its insert. In the vector
``insert_drop``, ``QUIET`` is 27, stream P records one line in cycle -1 and
stream A misses in cycles 0 to 29. P is flushed in cycle 27, and its padded
word reaches the writer in cycle 28 with A's word 8, which the record of
cycle 26 completed. The queue holds 3 in cycle 28, the lookup takes the
index, A's insert makes 4 and P's insert is dropped. ``INSERT_DROPS`` is 1,
``HIST_DROPS`` is 0, ``HIST_WRITES`` is one more than ``INSERTS``, and a later
miss on P's line does not hit.

The history queue
~~~~~~~~~~~~~~~~~

The history queue writes a word every cycle, so it fills only in cycles in
which two words arrive, a flush beside a full word. With ``n`` such cycles in
a row into empty queues, and no lookup meanwhile, each queue holds 0, 2, 3
and 4 words at the start of the first four, and from the fourth on every such
cycle drops the padded word and its insert. ``HIST_DROPS`` and
``INSERT_DROPS`` therefore both rise by ``max(0, n - 3)``, and ``HIST_WRITES``
and ``INSERTS`` by ``2n`` less that.

The flushes must leave one a cycle, which needs ``n`` streams whose latest
records are in consecutive cycles, and each full word needs a stream that
holds two lines of an open word, so ``2n`` streams must stay live, at most the
8 slots and the 8 entries of the quiet list. In the vector ``history_drops``
(``n = 8``, ``QUIET`` 30, ``LEARN_WINDOW`` 0):

1. streams P0 to P7 record one line each in cycles 0 to 7,
2. streams F0 to F7 record two lines each in cycles 8 to 23, so P0 to P7 move
   to the quiet list as F0 to F7 take the slots,
3. Fk records its third line in cycle ``30 + k``, as a record with hit and
   prefetch hit set, which trains and asks no lookup.

Pk's latest record is in cycle ``k``, so it is flushed in cycle ``31 + k`` and
its padded word reaches the writer in cycle ``32 + k``, with Fk's full word.
The queues drop the padded words of P3 to P7, 5 of each, and write 11 words
and 11 inserts. ``LEARN_WINDOW`` 0 keeps the flushes from learning, because
each Pk noted a stream allocated one cycle after its record. A later miss on
P0's line triggers on its padded word, and one on P7's line does not hit.
The drops run repeats the pattern for ``n`` = 3, 4, 6 and 8 (0, 1, 3 and 5
drops), with ``QUIET - 3n`` idle cycles before the third lines.

Chain updates
~~~~~~~~~~~~~

With no context reading the chain table, an update is written 3 cycles after
the request that found the table idle, and the next one 3 cycles after that.
A burst of ``n`` learning requests, one a cycle, into an empty queue
therefore applies ``min(n, 5 + (n - 5) // 3)`` of them and drops the rest:
4 of 4, 5 of 5, 5 of 6, 6 of 8, 6 of 9 and 7 of 12. The bench makes such a
burst from ``n + 1`` new streams that record one line each in consecutive
cycles, since each notes the next and all expire one a cycle. Three
confidence updates in consecutive cycles drop the third.

These cases drop chain updates, so they are kept out of the workload,
vectors and core_reset runs, which the chain-table load check holds to no
chain drop (specification, section Chain updates). The model's cases
``learn_burst`` and ``feedback_burst`` are written to ``tests/cases/drops``
and played by the drops run.

Bounds
~~~~~~

Where contexts read the chain table, or misses, full words and flushes come
at irregular times, the counts depend on how the pipeline lines them up. The
testbench then checks only what holds for any timing, once the queues are
empty and no counter was cleared since the core reset:

* ``HIST_WRITES + HIST_DROPS = INSERTS + INSERT_DROPS``, because every word
  queued for history also queues the insert of its first line,
* ``LOOKUP_HITS + LOOKUP_DROPS <= MISSES``, because every miss asks one
  lookup, which hits, misses or is dropped,
* ``CONTEXTS <= LOOKUP_HITS``, because only a hit allocates a context.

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
     - A lookup sees every insert written in an earlier cycle, and an insert
       never shares a cycle with a lookup. The insert of a word completed by
       the record of cycle ``t`` is written in cycle ``t + 3`` at the
       earliest, and later while lookups take the index, so a miss accepted
       in cycle ``t + 3`` or later on an otherwise idle index hits it.
   * - A lookup and an insert in the same cycle
     - The lookup takes the index, unless the insert queue is full, in which
       case the insert takes it and the lookup is dropped and counted. Each
       insert writes one way, chosen by a counter that starts at way 0 after
       a core reset and advances on every insert written.
   * - A history write and a replay read of the same bank
     - A write always wins the bank, then the trigger's read, then the
       contexts' reads, lowest context first. A losing read is retried in the
       next cycle. A context keeps a word as it read it and does not see a
       later write, so which version it replays is free. Tests leave 20
       cycles between the record that completes a word and any read of it.
   * - Two contexts that offer the same line
     - Whichever reaches the issue register first is sent, and the other is
       dropped and counted by the filter.
   * - A trigger for a stream and word that a context replays now
     - No context is allocated, and the lookup hit is counted. The trigger is
       compared with the stream and the word of the next position that each
       busy context will offer, which is still the old stream's end word
       while a hop is pending. Two identical triggers in consecutive cycles
       allocate one context.
   * - A chain update and a chain read of the same set
     - A read sees the set as it is in its grant cycle. An update writes only
       in a cycle without a grant, so a read granted between an update's read
       and its write returns the entry from before the update. Reads that
       never pause hold an update back but never lose it.
   * - Feedback and a hop into the same stream in the same cycle
     - The feedback searches the log first, so it cannot find that hop.
   * - A confirmation and a request of the same stream
     - A record accepted in cycle ``r`` can confirm a request whose
       ``pf_valid`` was high in cycle ``r`` or earlier, and no later one.
   * - A credit returned while the credit count is 8
     - Not allowed (the L2 returns one per request).
   * - Two streams expiring in the same cycle
     - One is flushed a cycle, the one with the older latest record first.
   * - A flush and a full word in the same cycle
     - The history queue takes the full word first and then the padded word,
       and writes one word a cycle. A word or insert that arrives while 4
       are still queued after that cycle's write is dropped, so only the
       padded word can be, and each drop is counted (see Dropped work).
   * - An AHB access against a core reset
     - An access is open until the register block acknowledges it. One not
       yet acknowledged when the core reset reaches the register block gets
       ERROR and is not performed, as does every access while the core
       domain is in reset or sweeping. An acknowledged access can end OKAY
       with its result, but it gets ERROR too, although it was performed,
       when the reset clears the acknowledge before the bridge has sampled
       it. Which of the two an access open at the reset gets depends on
       where the synchronizers resolve, so the testbench must accept both
       inside the window given under Resets at the ports.
   * - An AHB access against a fabric reset
     - An access open when the fabric reset arrives may or may not have been
       performed in the core domain, and its response is lost. No transfer
       is taken while the bridge is in reset.
   * - A register write and an event in the same cycle
     - A counter clear wins over the event. A configuration write takes
       effect in the next cycle, except that ``LEARN_WINDOW`` applies to
       successors noted after the write and ``TIMEOUT`` from a context's next
       allocation or confirmation (see Registers).

Resets at the ports
-------------------

``core_rst_n`` and ``fabric_rst_n`` are sampled by two-flop synchronizers.
Edges are counted on the domain's own clock, the first being the first edge
that samples the new pin value. The internal reset of a domain starts at the
second edge after its pin falls and ends at the second edge after its pin
rises, and every port of the domain acts on it from the next edge.

* Training: ``train_ready`` falls at the second ``core_clk`` edge after
  ``core_rst_n`` falls, the edge at which the internal core reset starts, so
  it is low at the third edge. It rises at the 259th edge after
  ``core_rst_n`` rises, when the 256-cycle sweep has ended. Records taken at
  the first and second edges are taken before the internal reset, and the
  reset and the sweep clear what they did. A record offered at the third edge
  stays offered and is taken in the first cycle after the sweep, the first
  cycle with ``train_ready`` high.
* Feedback and credits: ignored from the first cycle of the internal core
  reset until ``train_ready`` rises. The credit count stays 8 through the
  reset and the sweep, and the L2 (which shares ``core_rst_n``) must not
  return credits for requests sent before the reset.
* Requests: ``pf_valid`` falls at the third edge after ``core_rst_n`` falls,
  so a request loaded at the second edge is still sent, in the first cycle
  of the internal core reset. It stays low until the first trigger after the
  sweep.
* AHB-Lite, core reset alone: every access gets ERROR once the core's busy
  flag reaches the bridge, at most 4 ``core_clk`` edges and 3 ``fabric_clk``
  edges after ``core_rst_n`` falls. The flag falls at the 259th ``core_clk``
  edge after ``core_rst_n`` rises, and an access is served again when its
  first data-phase cycle ends at least 3 ``fabric_clk`` edges after that.
  Registers and counters are back at their reset values. An access that is
  open when ``core_rst_n`` falls gets ERROR if ``core_rst_n`` fell no later
  than the ``fabric_clk`` edge on which the bridge raised the handshake
  request (``req``) for it. An access whose request rose earlier can end
  OKAY only if the register block had already acknowledged it, and then a
  read returns the value from before the reset and a write took effect and
  was then cleared by the reset. Otherwise it gets ERROR too.
* AHB-Lite, fabric reset alone: while the bridge is in reset,
  ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and every transfer is
  ignored, so the master must be idle (it normally shares the reset). The
  first address phase may end at the third ``fabric_clk`` edge after
  ``fabric_rst_n`` rises at the earliest. The first access waits until 3
  settling cycles have passed and the synchronized acknowledge of a handshake
  that the reset cut off is low. The settling cycles give it 2 more wait
  states than usual if its address phase ends at the third edge, 1 more if it
  ends at the fourth, and none from the fifth on. Configuration and counters
  keep their values.
* Both resets: each does what it does alone. Once the fabric reset has
  ended, accesses get ERROR until the sweep ends.

Timing inside a cycle that no port shows
----------------------------------------

The stream table is read only for a record whose stream is in no slot, no
quiet-list entry and not in the write-back register, and it is written only
from the write-back register or by the sweep. A record of the stream that is
being written back is served from the write-back register, and the sweep ends
before ``train_ready`` rises, so no record reaches the table while it runs. A
read and a write in one cycle therefore never address the same row. The write
enable, address and data come from registers and hold for the whole cycle. A
write that lands half a cycle early (the lower register file's write clock
inverted, for example) therefore changes no output of the block, and that
mutant stays listed as equivalent.

The premise is tested by a probe that is bound into every ``fakeregfile_128x64``
macro, so it sees the pins of both register files (``u_table_low`` and
``u_table_high``) alike in RTL and in every netlist. With zero delays, held
through the cycle means that ``wen_in``, ``waddr_in``, ``wdata_in`` and
``wmask_in`` change only in a time step in which the read clock rises. A run
fails when a write pin changes in any other time step, when the read and write
clocks do not rise in the same time step, or when a read and a write of one row
fall in one cycle. The inverted write clock breaks the second rule at the first
edge. ``make stream-table-probe`` runs every bench test with the probe on a
level's RTL and, with ``STREAM_TABLE_NETLIST`` set, on its final netlist. It
passes when every run ends with BENCH PASS and both register files report reads
and writes. The sign-off fault ``stream_table_write_address`` takes the write
address straight from ``train_data``, and the probe then reports that the write
pins changed between clock edges.

Two vector cases bring a record of a stream in the one cycle in which it stands
in the write-back register and its row is written. In ``writeback_return`` the
stream returns right after the record that evicted it, and in ``flush_return``
exactly ``QUIET + 1`` cycles after its latest record. With ``table_claim``
planted without its ``~writeback_hit`` term, such a record reads the row being
written, and the probe reports 9 same-row cycles while the bench loses 6
requests of ``flush_return``. On the released RTL both cases pass with no
same-row cycle.

Test vectors
------------

The reference model (``model/tpf_model.py``) follows this page at the level
of transactions, with time in ``core_clk`` cycles and ``FILTER_DEPTH`` at
48. Its latencies are assumptions gathered in one place: a trigger accepted
in cycle 0 is looked up in cycle 1, allocates its context in cycle 3, offers
in cycle 5 and sends in cycle 7, a context offers at most one position a
cycle, the arbiter takes one offer a cycle, a confirmation or feedback takes
effect one cycle after its record, a chain update takes 3 cycles, and a
credit comes back 8 cycles after its request. The history writer's queues
and the index port follow the exact rules of Dropped work, so the model
predicts lookup, insert and history drops. The model is exact where this page
is exact, and approximate where the outcome depends on pipeline timing (chain
update queues that fill, order between contexts). Its generator writes only
cases whose requests and counters stay the same when those latencies are
varied (chain updates of 4 cycles included), when a history word is seen by
a replay up to 2 cycles after it is written, when the next history word is
read early or late, and when ``FILTER_DEPTH`` is 32 or 40. A later lookup
moves the index port as a whole, the arrivals at the history writer with it,
because the drops depend only on their order. In the metal-only revision a
timed register write is taken to land 12 cycles after it starts, and the
cases also hold when it lands after 4, 8 or 30.

No case of the vectors run drops a chain update, and the generator refuses
one that does. Cases that drop chain updates are written to
``tests/cases/drops`` and played by the drops run instead.

The reference model writes directed vectors into ``tests/cases``, and
``tests/tb_cases.py`` lists them in ``tb/cases.list`` for the vectors run and
in ``tests/cases/drops/cases.list`` for the drops run. A
``.stim`` file has one event a line, ``GAP KIND HEX``, where ``GAP`` is the
number of idle ``core_clk`` cycles before it (decimal) and ``KIND`` is ``T``
(training record, 16 hex digits of ``train_data``), ``F`` (feedback, 12 hex
digits of ``fb_data``) or ``W`` (register write ``W ADDR DATA`` in hex). A
``W`` line ahead of the first record or feedback is made through AHB before
the stimulus, its gap ignored. In the metal-only revision's vectors a later
``W`` line is timed: the AHB write starts in its cycle and the records go on
meanwhile. A ``.exp`` file has ``P
HEX`` (13 hex digits of ``pf_data``) for every request in the expected order,
then ``C INDEX VALUE`` for counters read at the end. A line ``ORDER FREE``
before the ``P`` lines makes the comparison a multiset. Lines starting with
``#`` are comments. The testbench plays each record with ``train_valid`` for
one cycle after ``train_ready`` has risen, returns every credit 6 cycles
after its ``pf_valid``, and waits at least 2,000 idle cycles before it reads
the counters.
