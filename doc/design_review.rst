Design review
=============

The plan was reviewed before any design work against the requirements alone.
Every finding was worked through as a concrete case. Nine were accepted and
fixed in the plan, and one was accepted in part. The tests named below are
runs of the top-level testbench (``+test=NAME``); ``vectors`` plays the
directed cases that the reference model writes, named in parentheses.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The credit was counted only after the ``pf_credit`` register, and the
       L2 could take 8 cycles, so a credit was away 10 to 11 cycles and 8
       credits gave 0.73 to 0.80 requests a cycle.
     - high
     - The registered ``pf_credit`` counts in the same cycle's check (loop =
       return + 2), and the L2 must return within 6 cycles.
     - ``workload`` (``FIGURE prefetch_rate`` = 1.0), ``credits`` (no
       return, 8 credits, a 7-cycle return at 8/9)
   * - 2
     - Learning waited for the predecessor to go quiet before watching for a
       new stream, so in a phase change A to B was never learned and a stray
       later stream was learned instead.
     - high
     - Each slot notes the first stream allocated after its own latest
       record, and the quiet flush learns it if it came within
       ``LEARN_WINDOW``.
     - ``vectors`` (chain_back_to_back, chain_interleaved)
   * - 3
     - Two records of a new stream in consecutive cycles opened two slots
       with one tail and lost a word. A stream returning right after its
       eviction read stale table state.
     - high
     - A missing stream claims its slot in cycle 1, marked as waiting for its
       data, and the evicted state is forwarded from a victim register until
       it is written.
     - ``vectors`` (hazard_same_stream, hazard_return_after_evict)
   * - 4
     - With more than 8 PCs missing in turn, every record evicted a slot and
       wrote a padded one-line word, so inserts took every lookup cycle and
       prefetching stopped.
     - high
     - An evicted partial word stays with its stream. History and index are
       written only for full words and quiet flushes, and the index budget
       and the lookup that loses are stated and counted. A flush pads the
       partial word but leaves it in place, so a stream that goes quiet
       often does not spend a word at every flush.
     - ``vectors`` (rotation_9, rotation_16, quiet_padding), ``workload``
   * - 5
     - After a hop only prefetch hits of the triggering stream confirmed, so
       the context stopped at ``DEGREE`` requests.
     - high
     - Superseded by the second review's case 1 below: confirmations follow
       each request's stream.
     - ``vectors`` (chain_degree4)
   * - 6
     - History words were not swept, so four-state simulation read unknown
       owner and lap bits, and after a core reset a stream replayed up to 21
       lines from before the reset.
     - high
     - The sweep writes every row of all twelve macros, history words with
       lap 1.
     - four-state simulation after reset, ``core_reset`` (a replay after a
       mid-traffic reset stops at the first unwritten word)
   * - 7
     - Feedback with used = 0 comes when the L2 evicts the line, long after
       the context is gone, so no confidence was ever lowered.
     - medium
     - The chain unit logs its last 8 hops apart from the contexts, and
       feedback finds its entry there.
     - ``vectors`` (late_feedback)
   * - 8
     - Configuration registers and the credit counter sat behind ICGs
       enabled by their write strobes, so the synchronous reset never
       reached them.
     - medium
     - Every ICG that clocks registers with a reset has the synchronized
       reset ORed into its enable.
     - four-state simulation after reset, ``resets`` (gate level, from a
       random start)
   * - 9
     - The south macro row did not fit east of the free ECO pin site, and
       moving the chain table north left a 15 um band over the history.
     - high
     - Only the west 85 um of the south edge stays free, the chain pair
       sits south under the index, and the band is 57 um. The south row sets
       the least width, about 221 um.
     - floorplan check in CI (macro places, keep-outs, pin sides),
       placement congestion map
   * - 10
     - The later revision's request outputs were taken to fail 0.647 ns from
       the east registers, and moving the registers adds about 160 ps of
       clock latency.
     - accepted in part
     - Budgets count from the mean clock arrival, so the launch latency
       cancels and the route leaves about 150 ps. The second half stands:
       port registers never move, and a low-density corridor is kept.
     - trial of the later revision at placement before the outline is
       frozen, and its round records

Second review
-------------

A second review worked four more cases through the plan. All four held and
were accepted, the plan was changed before the RTL, and the design as built
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 29 10 25

   * - #
     - Case
     - Fix
     - Status
     - Covered by
   * - 1
     - At ``DEGREE`` 4 a context sends A's last four lines and hops to B.
       The core's hits on those lines carry A's PC, and only hits of the
       stream being replayed (B) counted, so the context sat at four
       unconfirmed requests until ``TIMEOUT`` and blocked B's own trigger.
     - Confirmations follow each request's stream. Each request is held with
       its stream, and a prefetch hit of stream ``s`` confirms the oldest
       unconfirmed ``s`` request in every context that holds one.
     - fixed
     - ``vectors`` (chain_degree4)
   * - 2
     - A and B run in turn. Pass 2 is recorded in words 3 to 5, but the
       strong entry keeps pass 1's end position (2,2), and the pass-2 entry
       only weakens the other way, so on pass 3 the context runs past the
       real end and never hops.
     - Learning over a way that holds the same predecessor and successor
       overwrites the end and start positions in place and keeps the
       confidence.
     - fixed
     - ``vectors`` (chain_retrain)
   * - 3
     - With every AHB input registered, ``ahb_hreadyout`` could first fall
       in the second data-phase cycle, so the first data phase ended OKAY
       with no data.
     - The next ``ahb_hreadyout`` is computed from the unregistered
       ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``, and the output
       stays a flip-flop. These inputs keep about 1.46 ns.
     - fixed
     - ``registers`` (wait state in the first data phase, back-to-back and
       IDLE transfers), port timing at sign-off
   * - 4
     - Eight new streams start within ``QUIET`` of eight old ones and evict
       them all, and the quiet timer and noted successor lived only in the
       slots, so no transition of a phase change was ever learned.
     - Evicted streams go to a quiet list of 8 entries that keeps the state,
       partial word, noted successor and latest time, and flushes and learns
       after ``QUIET`` unless the stream returns. An eviction that finds the
       list full writes its oldest entry back unflushed.
     - fixed
     - ``vectors`` (phase_change, rotation_16)

Review of the functional revision
---------------------------------

The functional revision's rule (no request for a context's own trigger line,
see :doc:`specification`, section Functional revision) was reviewed before its
RTL against the requirements and the changed sections. The review worked the
trigger word reached again by a hop and by a wrap, padded words completed
later, {A, L, L} and {L, M, L}, the filter, credits and ``DEGREE``, a core
reset, ``CTRL.ENABLE`` cleared and a context taken over in mid-replay, the
first-request latency and the sustained rate. Those cases held except for the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The first RTL compared the granted line with the granted context's
       trigger line after the grant's select, in series with the arbiter's
       latest path. Round 1 of the layout then missed setup at SS by 317 ps
       on the new issue-register bit.
     - high
     - Each context compares slot 1 or 2 of buffer 0 with slot 0 from
       registers, in parallel with the grant, and only one bit goes through
       the grant's select, as the first and chained bits do.
     - round record runs/eco2_1.rst (setup at SS)
   * - 2
     - Stream A learns A to B with end (1,2), later wraps and is flushed with
       only L at (1,0), so word 1 becomes {L, L, L}. A miss on L now drops
       slots 1 and 2 and the first request is B0 after the hop, 13 cycles
       after the trigger. Release 1.0 sent the useless L at 7 cycles and B0
       also at 13.
     - medium
     - The 7 cycles hold for a trigger whose slot 1 is sent. A trigger whose
       trigger-word positions all repeat the trigger line sends no useful
       request sooner in either release, and the specification says so.
     - ``vectors`` (trigger_stale_end)
   * - 3
     - A dropped trigger-line position never enters the filter, so when
       another context walks into the same padded word the line is sent from
       there (stream T records T0, T1, L; triggers on L and then T0).
     - medium
     - None in this revision. Writing the filter on a trigger-line drop would
       change the filter's write enable, which feeds its 48 entry clock
       gates in the routed layout. Both releases send the line once in this
       case, so it is no regression. Listed as a known weakness.
     - ``vectors`` (trigger_other_context)
   * - 4
     - The aim is not met beyond the trigger word: a context that hops back
       into its own padded word (A to B at (1,0), B to A at (1,1)) sends L
       chained, 19 cycles after the trigger, and a walk that wraps into a
       rewritten trigger word sends the line again a loop later.
     - medium
     - None. The rule is stated for the trigger word only, and the known
       weaknesses give both cases. Keeping each context's trigger line for
       its whole walk needs 40 flip-flops and a 40-bit compare in each of 8
       contexts, and the wrap case is often a useful prefetch.
     - ``vectors`` (trigger_hop_back)
   * - 5
     - The stated reason for the limit gave the flip-flops alone as beyond
       the change budget, which they are not (320 of about 49,700 cells).
     - low
     - The reason now gives the whole cost and the wrap case.
     - text
   * - 6
     - A request for the trigger line can take the stream's confirmation
       that a later request needs, so at ``DEGREE`` 1 the next line (N of
       {L, M, N} after {L, M, L}) waits longer in 1.0.
     - low
     - The revision removes the request in the trigger word. The cost in
       1.0 is stated beside the weakness.
     - ``vectors`` (trigger_repeat_degree)
   * - 7
     - Text: two contexts offering the same line are no longer decided by
       the filter alone, the filter's description ignored the new drop, the
       {L, L, L} example holds only without a chain entry ending at the
       trigger position, and the throughput figures were the old workload's.
     - low
     - The interface and the specification were corrected.
     - text

Review of the metal-only revision
---------------------------------

``CTRL.TRIGGER_REPEAT`` (see :doc:`specification`, section Metal-only
revision) was reviewed against the requirements and the changed sections of
the specification and the interface. The review ran while the RTL change was
being drafted, not before it, and none of its findings changed the RTL. It
worked the bit written in mid-replay (a context inside its trigger word, a
position waiting without a credit, a write in the cycle of a drop or load),
each reset alone and both, the first access after each, ``CTRL.ENABLE``
cleared and written together with the bit, the read-back through the
register crossing, scan shift through the used spare flip-flop, counters,
credits and the latency and throughput targets. Those cases held except for
the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The layouts of release 1.1 have no spare cells, so the revision is a
       metal-only change only against a functional revision rebuilt with
       them, whose base layers are new.
     - high
     - Release 1.2 places the spares in the base and signs all levels off
       again; the specification says that 1.2's levels do not share base
       layers with 1.1.
     - whole sign-off runs of all four levels (runs/release_3.rst)
   * - 2
     - The testbench and the model knew no bit 2: the registers and random
       runs expected ``CTRL`` to read back masked to 0x3.
     - high
     - The revision's patch carries the model and bench changes with the
       RTL.
     - ``registers``, ``random`` on the patched RTL
   * - 3
     - No check covered the bit at 1 or a write in mid-replay; the one goal
       is at the reset value.
     - medium
     - Directed cases with the bit set, set and cleared inside a trigger
       word, and with ``ENABLE`` cleared; bench checks of the bit over each
       reset and with a position waiting for a credit.
     - ``vectors`` (repeat_on_*, repeat_set_in_trigger_word,
       repeat_cleared_in_trigger_word, repeat_on_enable_off), ``credits``,
       ``core_reset``, ``fabric_reset``
   * - 4
     - "Clearing ``CTRL.ENABLE`` leaves the bit as it is" is false for a
       write of the whole word: writing 0x7 and then 0x0 reads back 0.
     - medium
     - The interface says that every ``CTRL`` write sets all three bits, so
       software writes bit 2 as it wants it.
     - ``credits`` (read-back after ``ENABLE`` is cleared)
   * - 5
     - Software written for release 1.1 may write 1 to the unused bit 2,
       and in this revision that switches the rule off.
     - medium
     - Stated in the interface: bit 2 must be written 0 unless 1.0's rule is
       wanted.
     - text
   * - 6
     - The scan shift check let any spare flip-flop stay off the chains,
       also one that the change uses.
     - medium
     - Only spare flip-flops whose D, SI and SE are on their group's tie net
       may stay off the chains; the floorplan check does the same.
     - scan shift check, floorplan check
   * - 7
     - When the bit is read was stated circularly, and the outcome for a
       position waiting without a credit was missing.
     - low
     - The interface gives the bit's value in each cycle in which the
       position waits as the one that decides.
     - ``credits`` (bit cleared while the position waits)
   * - 8
     - Nothing was said of a ``CTRL`` write that a fabric reset cuts off.
     - low
     - It may or may not land, as for any register.
     - text
   * - 9
     - "(see Spare cells)" pointed to no section.
     - low
     - The specification now has the section.
     - text
   * - 10
     - "without new masks" could be read as a change that needs no masks.
     - low
     - Reworded.
     - text
   * - 11
     - Other sections and the integration notes described three levels.
     - low
     - The integration notes and the README describe all four.
     - text

Review of the 1 GHz speed grade
-------------------------------

The plan's section on the speed grade was reviewed before the grade's limits
were fixed, and two findings changed the plan. Both are kept here with the run
that covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The IR analysis kept the SRAM power of 850 MHz (3 and 5 mW). At
       1 GHz each macro is accessed as often per cycle, so the twelve draw
       about 51.8 mW and the analysis counted 44 mW.
     - medium
     - The grade's limits give 3.53 and 5.88 mW per macro (scaled by
       1000/850), and the specification says why.
     - sign-off's ir check on the grade: 2.39% on VDD and 1.98% on VSS
       (runs/signoff_4.rst), against 2.04 and 1.69% at 850 MHz
   * - P2
     - Useful skew up to the 80 ps target would let a request register be
       clocked 40 ps late, which fails the 50 ps window that sign-off's
       clocks check holds port registers to at 1.000 ns and takes 40 ps off
       the request outputs' margin.
     - medium
     - No useful skew on any port register; the 50 ps window is stated. The
       grade's tree uses no useful skew at all.
     - sign-off's clocks check (171 core_clk port registers within 13.3 ps
       at SS) and ``make 1ghz-skew`` (137 port registers within 12.9 ps)

The specification's section on the grade was then reviewed against the
requirements by a reviewer with no part in it, who worked each reset at its
minimum length, a register access during the sweep and in the first cycle
after it, the credit return at its latest, scan shift and the change to the
functional mode, the 2.5 to 1 clock ratio and the testbench's phases, the
synchronizers, the port budgets and the SRAM paths, with short simulations of
the patched RTL at 1.000 ns. The reset lengths, the sweep, the credit loop
(56 requests in 56 cycles with the credit back after 6 cycles, 0.889 a cycle
after 7), the crossing bounds and every scaled budget held.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The testbench takes each run's fabric phase from its test's name and
       seeds its random numbers from the same name, so the seed changes
       nothing. At 2.5 core cycles per fabric cycle a run sees two
       alignments, and the reset runs sit on ties that give every access 5
       wait states, so the 4-wait class never met a reset. A sweep of 100
       phases found a race of the bench at phases of 0.15 ns modulo 0.5,
       where ``resets`` fails because the bench drives ``core_rst_n``
       exactly on a core edge.
     - medium
     - The grade's bench list adds ``core_reset`` and ``fabric_reset`` at
       0.35 ns and ``resets`` at 0.85 ns (the sign-off command takes at most
       12 runs; ``registers`` runs at 0.45 ns, no tie). The race
       is the bench's, which stays unchanged in this release, and stands in
       signoff/pending.
     - the three added bench runs in sign-off's bench check; the pending row
       ``tb-resets-phase-race``
   * - 2
     - An access that the register block acknowledges one core cycle before
       the internal core reset can end ERROR, because the reset clears the
       acknowledge before a fabric edge sees it. The interface's table said
       that such an access completes. At 1.000 ns this happens at about half
       of the alignments, against about 13% at 1.176 ns.
     - medium
     - The interface states the rule one way (an access can end OKAY only
       when its acknowledge is seen), and the grade's section gives the
       share at each period.
     - ``make 1ghz-bridge-reset``: the case at 20 phases, with the reset one
       and two core cycles after the acknowledge, at 1.000 and 1.176 ns
   * - 3
     - The integration notes placed the request pins 2 to 83 um from the west
       edge, where the pin stage puts them from 84.0 to 89.7 um, and the
       section assumed a 240 um route to them, where the grade placed the
       request registers within about 40 um of the pins.
     - low
     - Both corrected from the pin stage's report and the grade's layout.
     - text
   * - 4
     - ``make 1ghz-clock-skew`` took the 850 MHz mode file and window.
     - low
     - Every grade target from the scan swap on takes the grade's mode file
       and 50 ps window.
     - ``make 1ghz-clock-skew``
   * - 5
     - The settling time and the register-to-SRAM budget counted 50 ps of
       clock to output, where the library gives 75 to 85 ps with the derate,
       and the core reset synchronizer's two stages stand about 32 um apart
       in the grade's layout.
     - low
     - The figures are taken from the library and the layout. The stages
       now stand side by side on every level, with each settling time
       measured on the final layout.
     - text; ``make 1ghz-settling``
   * - 6
     - The section named the SRAM paths as the tightest, where the grade's
       routed layout has the event counters' increments as its worst paths.
     - low
     - The section names the measured classes.
     - ``make 1ghz-path-classes`` (runs/1ghz_1.rst)
   * - 7
     - The budget table left out ``scan_in[15]`` and ``scan_out[15]``, which
       are on ``fabric_clk``, and the skew rule named only the functional
       port registers, where every register on a port path is held to the
       window.
     - low
     - Rows added, and the rule covers every port path.
     - text; sign-off's clocks check
   * - 8
     - A register 39.4 um from the nearest spare gates, against the 20 um
       reach.
     - none
     - Not a fault: the register stands in a pin channel, which takes no
       spares, as in the base (36.7 um). Outside the channels the grade's
       reach is 17.3 um.
     - ``make 1ghz-spare-list``

Review of the compact derivative
--------------------------------

The plan's section on the compact derivative and its draft limits were
reviewed before the limits were locked. Three findings changed the plan or the
limits and one was answered without a change. They are kept here with the run
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The outline was to follow from 62% utilization and be fixed at the
       first floorplan that closes. At 7,230 um2 of cells the die is
       29,942 um2, so 7,300 um2 at 62% already misses 30,000 um2, and a larger
       outline, the only cure the plan left for overflow, misses it too.
     - high
     - The outline is the largest 1.6 to 1 rectangle on the placement grid
       within 30,000 um2, fixed from the start, and utilization follows the
       netlist. Congestion is cured by the arrangement, the channels and the
       density.
     - sign-off's goals check (die 29,981.1 um2, runs/compact_2.rst); the
       floorplan check's utilization at the scan swap (62.8%)
   * - P2
     - The draft limits held the die area alone, which a 200 by 150 um die or
       one with its long edges east and west would pass.
     - medium
     - The limits hold the core's width over its height between 1.58 and
       1.62.
     - sign-off's goals check (1.6000); ``make compact-check-floorplan``
   * - P3
     - Narrower pin channels alone fit the rows, but the band under the index
       ways (y 43 to 90 um) and the band over the history banks (y 85 to
       133 um) then overlap by 4.6 um, and the base's band check, which looks
       only where macros overlap in x, would report 48.7 um.
     - medium
     - The band steps through a column of at least about 16 um, and the
       floorplan check measures the overlap at the step. The derivative's
       step stands over the chain ways rather than over the full height: it
       is 29.4 um wide and shares the whole 46.56 and 48.30 um of the two
       bands. The full-height arrangement of the plan overflowed at global
       route.
     - the floorplan script and ``make compact-check-floorplan`` (step width
       and both overlaps); the three arrangements at global route
       (runs/compact_1.rst)
   * - P4
     - A size limit of twice the planned count, with the sign-off command's
       size ratio of 1.5, would allow three times the planned 48,000 cells.
     - medium
     - The limits of the base, the grade and the derivative set
       ``cells = 48000``, the planned count, so the size check fails a
       synthesized netlist above 72,000 cells.
     - sign-off's size check on every level

The plan's review also estimated about 2.55% of IR drop from 12 bump pads a
rail instead of 15, about 28 spare groups and hold buffers that fit channels
down to about 6.3 um.

The specification's section on the derivative was then reviewed against the
requirements by a reviewer with no part in it, who worked the macro rows
against the core, the logic band's west-to-east demand against the tracks
left with a third of M7 reserved, the request and training paths, the hold
buffers in the pin channels, the IR drop with fewer bump sites and the spare
grid, and checked each case on the derivative's final layout. The outline,
area, utilization and band sums recomputed, the macros lie on both grids with
their M4 pins on tracks, and the cut under the index ways holds about 1,400
horizontal M4 and M6 tracks against about 430 crossing nets by hand (719 in
the routed layout, with no overflow at global route). A 256x128 bank has 138
input pins, so five hold buffers an input fill 16% of what the channel's
density limit allows.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The section stated the IR limit as 19 mV at 0.63 V, where the drop is
       analysed at TT (0.70 V), and the derivative's 18.9 mV on VDD then left
       no margin by its own figure. The drop peaks at the stream table in
       the south-west corner, 27.8 um from the nearest VDD pad, and the 12
       pads of each rail hold only at the assumed phase of the bump array:
       for about a quarter of the phases in y only two rows, 8 pads, fall on
       the 137.7 um die.
     - high
     - The limit reads 21 mV at TT (3% of 0.70 V) in every section. The drop
       was measured with the bump arrays moved over their phases: it stays
       within 3% wherever a VDD bump stands within 36 um of the west edge or
       26 um of the south edge near the south-west corner, and reaches 3.31%
       elsewhere, in about 5% of the phases. The integration notes state that
       placement. The layout was not changed, and the base shows the same
       sensitivity at its own corner (3.21%).
     - sign-off's ir check at the assumed phase (2.70%, runs/compact_2.rst),
       and at ten other phases (runs/compact_3.rst)
   * - 2
     - The section said that placement puts the request port registers beside
       their pins. ``pf_valid`` and ``pf_data[0]`` to ``pf_data[9]`` stand 75
       to 86 um from them, and a training register of the PC hash 208 um from
       its pin.
     - medium
     - The text says where they stand. Both budgets hold with margin
       (+203.3 and +151.9 ps at SS), so no register is fixed near its pin.
     - sign-off's slack check: request outputs and training inputs at SS and
       FF (runs/compact_2.rst)
   * - 3
     - 569 registers stood in the six pin channels, 312 of them more than
       20 um from a spare flop, the worst 84.6 um, at the foot of a history
       channel, on the request path.
     - medium
     - The derivative places groups inside its channels where no group
       reaches, seven of them. Every register inside the channels now lies
       within 23.7 um of a spare flop, and outside them within 18.5 um.
     - ``make compact-spare-list`` (runs/compact_2.rst)
   * - 4
     - The section cited a review finding and an IR estimate that no project
       document recorded.
     - medium
     - This section records them, and the specification cites finding P3.
     - text
   * - 5
     - The section cited run records that did not exist yet.
     - low
     - runs/compact_1.rst and runs/compact_2.rst hold the figures cited.
     - text
   * - 6
     - The study table's setup column set a figure before repair beside one
       after it.
     - low
     - The text says that the chosen arrangement needed no repair at global
       route and that the first started at -44.6 ps.
     - runs/compact_1.rst
   * - 7
     - The pin text mixed core and die coordinates.
     - low
     - All in die coordinates.
     - ``make compact-check-floorplan`` (pin sides)

Review of the power grid at every bump phase
--------------------------------------------

The plan's section on the power grid at every bump phase was reviewed against
the requirements before the work began. All five findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The feed rule kept a pad only when its centre lay on the die. In the
       derivative a pad centred at x -0.1 um covers die x 0 to 7.9 um and the
       first VDD strap, yet fed nothing; the two rules differ by about 0.45
       points at the worst phase.
     - high
     - A pad feeds every M9 strap of its rail that it overlaps, off-centre
       pads included. The integration notes state the rule.
     - ``scripts/ir_sources.py``; every run of runs/ir_phase_1.rst and
       runs/ir_phase_3.rst
   * - P2
     - The worst phase lies just past the edge where a pad column or row near
       a corner stops overlapping the outermost strap, which a 5 or 10 um grid
       search with a half-step refinement never reaches (about 3.57% for the
       derivative, 3.5% for the base and 4.1% for the grade by the old
       record's slopes).
     - high
     - ``make ir-phases`` computes each rail's edge phases from the die, the
       pitch, the array's origin and the strap edges, and measures both sides
       of them as well as the plane.
     - runs/ir_phase_1.rst, runs/ir_phase_3.rst
   * - P3
     - VSS was hardly sampled where it is weakest, and one shift moved both
       arrays, so each rail could not be run at its own worst phase.
     - medium
     - Each rail has its own shift and its own set of phases, and each
       level's sign-off feeds each rail at its own worst phase.
     - runs/ir_phase_1.rst, runs/ir_phase_3.rst; the sign-off runs of
       runs/ir_phase_3.rst
   * - P4
     - The grade takes the base's grid with 18% more SRAM power, so a base
       candidate at 2.9% leaves the grade at about 3.4% and forces a second
       base layout.
     - high
     - Every base candidate was also judged at the grade's SRAM power. The
       base came to 2.45% at its worst phase and the grade, which has
       sources of its own, to 2.88%.
     - runs/ir_phase_2.rst (grade SRAM column); the grade's own study in
       runs/ir_phase_3.rst
   * - P5
     - Rebuilt on a base with a new grid and new spare groups, the metal-only
       revision holds its masks against the rebuilt functional revision, but
       against the released one at least five held masks and every base layer
       change.
     - medium
     - Release 1.5 is a new mask set for all six levels. The metal-only
       revision stays metal-only against release 1.5's functional revision,
       and silicon from release 1.4's masks takes release 1.4's layout, still
       buildable from its commit.
     - ``make eco3-masks`` on release 1.5; the integration notes and the
       release notes

The specification's section was then reviewed against the requirements by a
reviewer with no part in it, who recomputed the edge phases of both dies from
the strap edges (they matched the script's), the sheet resistances of the new
M8 and M9 (0.96, 1.54, 1.23 and 1.37 ohm per square, all as stated), the split
of the drop by layer, the tracks taken over the register files against the
west-to-east traffic of the logic band (north of it, no overflow), the grade's
margin by scaling (about 2.6% on VDD) and the rebuilt revisions' own limits
(0.26% and 2.15% of instances, identical clock trees, the metal-only revision
changing V1 to M5 alone).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Between breakpoints the drop does not change with dx, and the worst
       stretch is the one where the next pad column in covers a single strap,
       while the computed edge phase falls in a two-strap stretch: VDD read
       2.22% at dx 39 and 40 against 2.15% at the edge phase 41.042. On the
       base the plan missed the VSS stretch dx 5.564 to 8.918 at the stream
       table and both rails' stretches at the history banks.
     - medium
     - The plan measures one phase in every stretch of dx behind each west
       and east edge phase, from the breakpoints of the straps within one
       bump pitch and a pad of the edge, at the row's edge phase of the
       stream table's corner and of the south-east corner.
     - ``scripts/ir_phases.py``; the stretch rows of runs/ir_phase_3.rst and
       runs/ir_phase_1.rst
   * - 2
     - The grade's 25 um plane and a fine step from its edge phase miss its
       worst VDD stretch (36.682 to 40.036 um), and its sign-off fed the
       base's sources.
     - medium
     - The grade runs the same stretches as the base and has its own sources
       file at its own worst phase.
     - runs/ir_phase_3.rst; ``signoff/1ghz_power_sources.toml``
   * - 3
     - None of the derivative's worst stretches was in the plan (VDD 44.757
       to 47.853 and VSS 13.725 to 16.821 um at the stream table, and both
       rails at the history banks).
     - medium
     - As finding 1.
     - runs/ir_phase_3.rst
   * - 4
     - The M6 straps over the register files had no V5 via: the grid stage
       took only M5 straps that span the whole macro, and the dense M5 straps
       stop short of it. The candidate with them (0.02 points) measured
       metal that carried no current.
     - medium
     - Every M5 strap that crosses such an M6 strap takes a via (78 on the
       base), and the grid stage fails on a strap that crosses none. The
       record says which candidates had the unconnected straps.
     - the grid stage's log; runs/ir_phase_2.rst; runs/ir_phase_3.rst
   * - 5
     - The feed rule counted any overlap, even 0.05 um, where a wide M9 strap
       needs two top-via cuts, at least 0.11 um.
     - low
     - A pad feeds a strap only where it overlaps it by 0.11 um or more in
       each axis, and the edge phases stand 0.2 um off. The runs of release
       1.4's plane and edges in runs/ir_phase_1.rst used the old rule, which
       differs only within 0.11 um of an edge phase.
     - ``scripts/ir_sources.py``
   * - 6
     - The section gave 19 pairs, M9 within 4 um of both edges, release 1.4's
       edge phase as the new grid's, the M5 tracks over 10.5 um, and a run
       record that did not exist yet.
     - low
     - Corrected: 19 VDD and 18 VSS straps, VDD 5.41 um from the east edge,
       the M5 straps' 36 um height, both grids' edge phases, and the records.
     - text
   * - 7
     - The new grid makes new base layers for every revision, and the section
       did not say so.
     - low
     - The section, the integration notes and the release notes say that
       release 1.5 is a new mask set and that the metal-only revision is
       metal-only against release 1.5's functional revision.
     - text; ``make eco3-masks``

Review of the bench and hand-off constraints of release 1.6
-----------------------------------------------------------

The plan for release 1.6 (the bench's drive points, phases, resets and drop
counts, the stream table probe, and hand-off constraints of ports and clocks
alone) was reviewed against the requirements before the work began. All five
findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The chain-table load check holds the workload, vectors and core_reset
       runs to no chain drops, and the grade's and the derivative's
       ``make signoff`` run it, so chain-drop cases among the vectors would
       fail it on those levels.
     - high
     - Chain-drop cases (``learn_burst``, ``feedback_burst``) play in the
       drops run, outside that list, and the generator refuses a vector case
       with a chain drop. The vectors gain lookup and insert drops instead.
     - ``make chain-load``, ``make 1ghz-chain-load``,
       ``make compact-chain-load``; the drops run
   * - P2
     - ``make signoff`` runs the sign-off command at the release bars, so a
       new exact count that fails on the released RTL, listed as pending in
       the sign-off bench, would turn five SIGNOFF PASS into FAIL.
     - high
     - A new test enters the sign-off bench lists only when it passes on the
       released RTL. One that fails would stay in ``make bench-phases``,
       listed in ``signoff/pending`` under a key without a colon. No new test
       failed on the released RTL.
     - ``make bench-phases`` (runs/bench_phases_1.rst); the sign-off runs of
       runs/release_7.rst
   * - P3
     - The survivor's premise needs the stream table's read and write ports,
       but the sign-off bench may not reach inside the design and the RTL is
       frozen.
     - medium
     - A probe bound into both register file macros, run by
       ``make stream-table-probe`` on every level's RTL and final netlist,
       with a planted fault in the sign-off configuration.
     - ``make stream-table-probe``; the fault ``stream_table_write_address``
       (runs/mutants_2.rst)
   * - P4
     - Virtual clocks with ideal latency are about 11 ps looser than sign-off
       at SS (mean arrival 219.3 ps against the reference register's derated
       arrivals of about 230 and 208 ps), and a line-by-line read-back cannot
       judge a file written with virtual clocks.
     - medium
     - Launch and capture virtual clocks carry the reference register's
       derated early and late arrivals at each corner as source latencies,
       and the read-back compares every port's setup and hold slack with the
       sign-off mode file's within 1 ps.
     - ``make views-LEVEL`` on all six levels (0.001 ps at worst); a latency
       20 ps off fails 90 ports (integration notes, Checking the views)
   * - P5
     - HIST_DROPS was to be reached by replay reads holding the history queue
       back, but history writes always win the banks, so that cannot fill
       the queue.
     - low
     - ``history_drops`` and the drops run give cycles in a row with a flush
       beside a full word, within the 8 slots and the 8-entry quiet list, and
       check the exact count (interface, section Dropped work).
     - ``history_drops`` (vectors), the drops run

The bench's changes were then reviewed by a reviewer with no part in them,
who read the requirements, the interface's changed sections and the bench and
worked the resets at each cycle of a transfer between clocks at both periods,
the phase ties, each drop counter at its queue-full corner and the probe's
premise across the sweep and the write-back. The ties, the drive grid, the
exact drop counts (a planted queue depth of 5 fails the drops, registers and
vectors runs) and the probe (an inverted write clock and a read of the row
being written back both fail it) held. Two faults and three weaknesses were
shown, each with a planted fault or an instrumented run, and all were fixed
in the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The bench accepted a sweep of 256 to 272 cycles where the interface
       gives ``train_ready`` and the busy flag at exactly the 259th edge. A
       sweep held 8 cycles longer passed all ten runs at both periods.
     - medium
     - ``train_ready`` must rise at exactly the 259th edge, and the resets
       run reads once at the 2nd fabric edge after it (ERROR) and once at the
       3rd (OKAY). The long sweep now fails all 20 runs.
     - every bench run; the resets run's ``sweep_end_access``
       (runs/bench_phases_1.rst, Review findings)
   * - 2
     - The core-alone reset sweep waited for the master's start, not for the
       address phase's edge, so at 1.176 ns its falls jittered from 284 to
       2,052 ps apart and none fell in the core cycle in which the bridge's
       request rises.
     - low
     - The sweep counts core cycles from the address phase's edge, at 28
       delays and 8 sub-cycle offsets, so a reset falls in every core cycle
       of the handshake, before and after the request, at both periods.
     - the resets run, with an instrumented scratch run
       (runs/bench_phases_1.rst)
   * - 3
     - The resets run judged an access around a core reset within windows of
       3 core and 4 fabric periods, looser than the interface's edge counts.
       A third flop in the bridge's busy synchronizer passed 20 of 20 runs.
     - low
     - Each access is judged at the edge that ends its first data-phase
       cycle, with the interface's counts. The planted flop fails 20 of 20.
     - the resets run
   * - 4
     - The fabric-alone case drove a random bus on only 2 of the 4 ignored
       edges, and in about 44% of seeds offered no transfer at all.
     - low
     - The bus is random on all 4 ignored edges, and a write of a new value
       to TIMEOUT is forced on one of them, which the register read-back
       would show if taken. No planted fault was written for it.
     - the resets run
   * - 5
     - The chain-load and stream table probe runs passed the seed to the
       simulator alone, so every probe run took bench seed 1.
     - low
     - Both pass ``+seed`` to the bench as well. The figures stay those of
       seed 1, which is the default.
     - ``make chain-load``, ``make stream-table-probe``
