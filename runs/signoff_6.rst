Release 1.7's layouts: every level laid out again, whole sign-off runs with --record
==================================================================================

The repaired RTL (runs/faults_1.rst) and the synchronizer placement change every level's netlist,
so every level was laid out again in a fresh clone of the project beside its folder, with
``build/`` an empty folder under /var/cache, an empty HOME and 4 threads a layout run: the base,
the grade and the derivative afresh, the floorplan, functional and metal-only revisions by their
rounds on the new base. The clone followed the commits below as each fault in the new layouts was
found and mended, and its final state is commit 2248325, from which every layout stage's inputs
were last built. A second layout of a level from the same inputs came out byte-identical
(working tree against the clone, all six final DEFs).

The sign-off command then ran each level as a whole run with ``--record`` (``signoff run
signoff/NAME.toml --record -j 8``, one at a time, 875 to 1,256 s each), which writes the figures
that the record check compares at the release bars. ``--release`` and ``--record`` cannot go
together ("CI and releases compare figures with the record; write it in a run of your own"), so
the release-bar run of ``make signoff`` on a clean clone of the release commit is still to be made.
Beside the record runs, the project's own checks of ``make signoff`` ran on the same layouts
(``scripts/signoff_all.sh`` with every check but the sign-off runs).

Verdicts
--------

.. list-table:: Whole sign-off runs with --record, against release 1.5's layouts (runs/signoff_5.rst)
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Level
     - Verdict
     - Setup, before and after
     - Hold
     - Synthesized cells
     - Power at TT
   * - Base
     - PASS, 29 passed (875 s)
     - +57.4, +53.1 ps
     - +11.4, +10.4 ps
     - 40,073, 39,870
     - 85.7, 85.4 mW
   * - Floorplan revision
     - PASS, 29 passed (923 s)
     - +57.3, +53.1 ps
     - +11.4, +10.6 ps
     - 39,870
     - 85.4 mW
   * - Functional revision
     - PASS, 29 passed (939 s)
     - +49.1, +53.1 ps
     - +11.4, +10.2 ps
     - 41,155
     - 85.5 mW
   * - Metal-only revision
     - OPEN, 28 passed, frozen open on its 'tool:' row alone (1,044 s)
     - +38.6, +53.1 ps
     - +11.4, +10.2 ps
     - 41,318
     - 85.5 mW
   * - 1 GHz grade
     - PASS, 28 passed (1,256 s)
     - +50.4, +44.2 ps
     - +11.3, +8.5 ps
     - 41,410
     - 100.4 mW
   * - Compact derivative
     - PASS, 28 passed (914 s)
     - +79.3, +68.5 ps
     - +9.2, +7.5 ps
     - 40,899
     - 85.6 mW

Every synthesized netlist stays under the size check's bar of 72,000 cells (1.5 times the planned
48,000 that the limits now set). The metal-only revision's frozen check lists 25 changes on M1,
each a V1 via that the DEF writes on M1, and ``make eco3-masks`` finds every held mask, M1
included, unchanged: the pending row of ``signoff/pending`` (``quartzsite_tpf_eco3:frozen:layer/M1``)
stands as before. Its setup is the base's, because its worst path lies in logic that no revision
touched.

Lines of the runs::

    SIGNOFF PASS quartzsite_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  frozen       14 of 15 items passed
            fail layer/M1: 25 changes: _12820_ (VIA12 new at 130.653 134.001), ... [open: tool: ...]
    SIGNOFF OPEN quartzsite_tpf_eco3 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Faults found on the new layouts and mended
------------------------------------------

* The first record run of the base failed the crossing check: ``stage 1 of 2
  (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds
  u_core_reset.stage2, u_frontend.train_ready``. ``train_ready`` had been cleared from the core
  reset synchronizer's first stage. It is now its flag gated by the internal reset, which is low
  in the same cycle (commit 1f6a435), and the settling report fails any first stage that drives
  anything else. Run on the layout from before the change, the report gave ``fault: u_core_reset:
  the first stage also drives _61703_`` and failed. The extra load had also cost the core reset's
  settling 115 ps (893.8 against 1,008.8 ps for ``req``).
* Global route overflowed one track on single edges at the tightest spots, and the route stage
  refused detailed routing. Each was traced in the congestion report and placement was held back
  there, with each candidate taken to global route in a folder of its own:

  .. list-table:: Global-route trials (overflowing gcell edges, setup at global route)
     :header-rows: 1
     :widths: 18 40 42

     * - Level
       - Setting
       - Result
     * - Derivative
       - pin channels 60% (as the base)
       - 16 edges, M3, M5 and M7, in the channel between history banks 0 and 1
     * - Derivative
       - pin channels 55%; 50%
       - 0, tightest 118%, +22.5 ps; 0, tightest 101%, +42.9 ps (taken)
     * - Grade
       - pin channels and bank strip 55%
       - 1 edge at bank 0's north-west corner
     * - Grade
       - 50% (taken), then with train_ready gated
       - 0, tightest 118%, +18.6 ps; then 1 edge at x 128.8 um, just west of the 10 um strip
     * - Grade
       - bank strip 12 um wide; channels 45%
       - 0, tightest 108%, +20.5 ps (taken); 0, 106%, +13.8 ps
     * - Base, train_ready gated
       - as release 1.5 (strip 10 um, 60%)
       - 1 edge at (166.4, 106.6) um, north of the channel between banks 0 and 1
     * - Base
       - channels 55%; placement density 0.58
       - 3 edges; 1 edge over bank 0
     * - Base
       - bank strip 12 um (taken); with density 0.58; with channels 55%
       - 0, tightest 107%, +9.1 ps; 0, 115%, +33.4 ps; 0, 115%, +14.6 ps

  The 12 um strip is one setting of the base's that the grade inherits, so one change serves
  both.
* The metal-only plan finds its nets by the shape of the functional revision's netlist. On the new
  netlist ``cfg_enable``'s next state is an AO221 where it was an OA33, no AND2 of the inverted
  address bits is left, and ``rdata[2]``'s read mux ends in an AO221, whose output is wired on M6.
  The plan now reads either form of ``cfg_enable``, builds a missing read-select half from a spare
  NOR2, and joins the new bit into ``rdata[2]`` at the AO221's lone OR input.
* The functional revision's patch placed its new ``issue_trig`` register 70 um from the gate that
  it feeds, and the net reached M6 and M7, which the metal-only revision holds, so that revision
  could not rewire it. Routing all of the patch's 2,076 nets on M2 to M5 did not converge (20,000
  violations after five passes, stopped), and rerouting the path's three nets with guides on M2 to
  M5 left them on M6. The round now places the register on its gate and takes its scan output on
  through a buffer there (commit 32785eb).
* The metal-only rounds left one M2 short, or end-of-line faults, between a spare group's tie net
  and a used inverter or buffer output, four routes in a row, in groups spare_05_3 and spare_05_4,
  whose inverter, buffer and tie cell stand at x 145.0 to 146.1 um. The change now takes no cells
  of spare_05_3 to spare_05_5, and its rounds route clean.
* The views' read-back failed on a netlist copied from an earlier layout beside the new SPEF
  (``the SPEF leaves 1966 loaded drivers unannotated``), because sign-off runs the views with the
  layout's files marked old and the copy went by date. It now goes by content (commit 2248325).
* The port register skew check found no register ahead of ``train_ready`` once a gate drove it;
  it now takes the registers ahead of that gate (138 port registers in the base).

Own checks
----------

The own checks of ``make signoff`` (``scripts/signoff_all.sh`` without the sign-off runs) passed
on every level, the bench regression among them (``BENCH-PHASES PASS runs 6800, failures 0``).
Three failed in that pass and were run again after their fault was mended: the base's and the
floorplan revision's views (the stale netlist above), which then passed (``views: clock-to-output
falls from corner to corner on every clocked output``), and the base's port register skew check,
which then gave ``port registers FF: 138, clocked -7.3 to +5.0 ps from the mean, window 58.8 ps
met``. Every level's RTL equals the hashes of ``signoff/rtl_release_1.7.sha256``, the
revisions' and the grade's and derivative's equivalence proofs exit 0, the floorplan revision
changed 0.19% of the base's instances and the functional revision 2.55%, the metal-only revision
changed no held mask, and the stream table probe passed 20 of 20 runs on every level.

.. list-table:: Settling time at SS, ps (``make settling`` and each level's)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Core reset
     - ``req``
     - Fabric reset
     - Acknowledge
     - ``core_busy``
   * - Base and the three revisions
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

Every pair stands 1.35 to 1.38 um apart with nothing but the wire between (before this release
the grade's core reset stages stood about 32 um apart with an inverter between them). ``make
mtbf`` gives 96 blocks an MTBF of 0.037 years in the base and 0.000085 years in the grade at tau
= 30 ps with back-to-back register accesses, and 8.4 x 10^5 and 100 years at 20 ps (specification,
section Synchronizers, for the assumptions).

Mutants
-------

The record runs' mutant checks passed their bars with three survivors on every level:
the stream table's write clock inverted (listed as equivalent), bit 2 of context 4's filtered
count inverted, and context 6's filtered end held off (``busy stuck at 0 in 'busy && dropped'``).
The bench then gained a part that makes each of the eight contexts the filtered one in turn
(commit 1675f52), which fails on a copy of the RTL with the second survivor planted
(``filter loop in context 6: 144 offers dropped after the last request, expected 48``). The base's
mutant check run again with that bench (``signoff run ... --only lock,design,bench,mutants``)
left only the write clock: ``survivor 21 (all): rtl/tpf_regfile_128x64.sv:12``. The other levels'
mutant checks were not run again with the new bench.

Not run
-------

``make signoff`` at the release bars on a clean clone, which the record check of these figures
waits for; the IR phase sweep on the new layouts; the bench regression and the other levels'
mutant checks with the every-context part of the drops run.

