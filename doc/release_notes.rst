Release notes
=============

A release is one commit from which a clean clone runs ``make signoff``. That run builds every level
from an empty ``build/`` and an empty HOME, runs the sign-off command on each level at the release
bars and runs the project's own checks on each final layout. The run's record in ``runs/`` holds
its summary lines.

Release 1.7
-----------

Release 1.7 is commit 146e087, and its record is runs/release_8.rst. It is a new mask set for all
six levels, laid out from repaired RTL, and its layouts' figures were written by whole sign-off
runs with ``--record`` (runs/signoff_6.rst). Its clean-clone run of ``make signoff`` took 7,045 s
(1 h 57 min): SIGNOFF PASS for the base, the floorplan and functional revisions, the grade and the
derivative, SIGNOFF FAIL for the metal-only revision on its 'tool:' row alone, every recorded
figure found again and every own check passed. The integration notes of the release commit still
gave release 1.5's layout figures; from commit 9118ace on they give release 1.7's (mean arrivals,
the models' clock-to-output and minimum periods, IR, spare groups, the metal-only change's spares
and chain, and the grade's and the derivative's figures).

* Four faults of the RTL that every level delivers are repaired, each with a test that fails on
  release 1.6's RTL (runs/faults_1.rst): a context hops only after its trigger word has passed its
  check; a hop ends on a start word of the sweep's form; a context ends after 48 of its offers in
  a row are dropped by the filter; ``train_ready`` is low from the first cycle of the internal core
  reset.
* Each synchronizer's second stage holds the complement of its first, so the first stage's QN
  drives the second's D with nothing between them. Placement keeps the two side by side and every
  repair off the net between them, and ``make settling`` reports each settling time. The
  specification derives the MTBF.
* The size limit of the base, the grade and the derivative is the planned 48,000 cells.
* The interface and the specification state when ``LEARN_WINDOW`` and ``TIMEOUT`` writes apply,
  the cycle from which ``TIMEOUT`` counts, what happens to a position waiting at the end of its
  context, that a context held at ``DEGREE`` offers nothing, and which first access after a fabric
  reset has extra wait states.
* The base's and the grade's strip beside the history banks is 12 um wide, and the grade's and the
  derivative's pin channels are held to 50%, which keeps global route free of overflow.
* The functional revision's round places its new trigger-line register on the gate that it feeds,
  and the metal-only plan reads the new netlist's forms and avoids three spare groups, so the
  metal-only change still reaches every net it rewires.
* The hand-off views copy the layout's netlist and GDS by content, and the port register check
  follows an output through its driving gate.

Release 1.6
-----------

Release 1.6 is commit b05e8b1, and its record is runs/release_7.rst. It keeps release 1.5's mask
set: the RTL of every level is byte-identical to release 1.5's (``make rtl-release``), and each
level rebuilt to release 1.5's layout. What changed is the testbench, the reference model, the
vectors and the hand-off constraints. Its clean-clone run took 6,473 s (1 h 48 min), with the
whole sign-off runs one after another and every other check beside them: SIGNOFF PASS for the base,
the floorplan and functional revisions, the grade and the derivative, SIGNOFF FAIL for the
metal-only revision on its 'tool:' row alone, every own check passing, ``make bench-phases``
passing (6,800 runs), and the six final DEFs byte-identical to release 1.5's.

* The bench drives every input, the resets included, 101 ps after an edge of its own clock and
  samples 51 ps before the next, on a time grid that no clock edge shares, so no input changes on
  an edge at any phase (runs/bench_phases_1.rst). The race of ``both_resets`` went with it, and
  ``tb-resets-phase-race`` left ``signoff/pending``.
* The seed sets the fabric phase, on a 2 ps grid over the whole fabric period, and the random
  numbers. ``make bench-phases`` runs every test over many seeds and every tie phase at 1.176 and
  1.000 ns, on the base's RTL and the functional and metal-only revisions' copies, and
  ``make signoff`` runs it once. The grade's bench list dropped its three phase work-arounds.
* The resets run adds each reset alone from a random state in mid-traffic, and the reset cases
  cover each cycle of a transfer between clocks at both periods. The fabric_reset case no longer
  expects a write offered at the reset's first edge to be ignored, which the phase sweep showed
  to be the bench's error.
* The model predicts lookup, insert and history drops by the interface's exact rules, and the
  vectors include them. Every drop counter is non-zero in some run with its exact count checked,
  history drops by cycles in a row with a flush beside a full word (``history_drops`` and the
  drops run). Chain-drop cases moved to the new drops run, outside the runs that the chain-table
  load check holds to no chain drops.
* The stream table probe, bound into both register file macros, tests the premise on which the
  surviving mutant's equivalence rests, on every level's RTL and final netlist
  (``make stream-table-probe``), and a planted fault in the sign-off configuration makes it fail.
* Mutant 103 of the functional revision's RTL, alive but unlisted in release 1.5's runs on four
  levels, is caught by the new case ``trigger_word_contexts`` (runs/mutants_2.rst).
* The hand-off constraints give every port budget against launch and capture virtual clocks that
  carry the reference register's derated arrivals, and name ports and clocks alone. The views'
  read-back compares every port's setup and hold slack with sign-off's within 1 ps.
* An independent review of the bench's changes showed two faults and three weaknesses (the sweep's
  length was only bounded, the core-alone reset sweep missed the request's cycle, the AHB windows
  around a core reset were loose, the fabric-alone case offered little, the probe runs took one
  seed); each was fixed and seen to catch its planted fault (design review).
* ``make signoff`` checks every level's RTL against release 1.5's hashes (``make rtl-release``).
* The derivative's integration section gives its release 1.5 layout's arrivals, clock-to-output
  and power.

Release 1.5
-----------

Release 1.5 is commit e962ea3, and its record is runs/release_6.rst. Its clean-clone run took
10,489 s (2 h 54 min): SIGNOFF PASS for the base, the floorplan and functional revisions, the
grade and the derivative, SIGNOFF FAIL for the metal-only revision on its 'tool:' row alone, and
every own check passed. It is a new mask set for all six levels:
the power grid changes so that static IR drop holds 3% per rail at every phase of the chip's bump
array, and the base and its revisions take spare groups in their pin channels. Its six layouts,
built from commit a0a697c, were signed off whole (runs/signoff_5.rst): SIGNOFF PASS for the base,
the floorplan and functional revisions, the grade and the derivative, and SIGNOFF OPEN for the
metal-only revision on its 'tool:' row alone; every own check passed on all six.

.. csv-table:: Worst static IR drop at TT over the measured bump phases, VDD and VSS
   :header-rows: 1
   :widths: 40 30 30

   Family, Release 1.4 (runs/ir_phase_1.rst), Release 1.5 (runs/ir_phase_3.rst)
   Base and its revisions, "3.25%, 3.47%", "2.23%, 2.45%"
   1 GHz grade, not measured, "2.55%, 2.88%"
   Compact derivative, "3.52%, 3.22%", "2.13%, 2.31%"

* The IR feed model counts a bump pad wherever it overlaps an M9 strap of its rail by 0.11 um or
  more, also with its centre off the die, each rail's array takes its own shift, and
  ``make ir-phases`` measures a level over the phase plane, the edge phases and every stretch of
  dx behind them (runs/ir_phase_1.rst). Release 1.4's levels missed 3% at phases that their
  sign-off had not fed.
* Four grid candidates were judged at the worst phases and at global route (runs/ir_phase_2.rst).
  The first chosen grid had M9 in wide pairs, which the DRC deck's 2 um maximum width of M9 then
  failed in the whole sign-off runs (runs/ir_phase_3.rst). The grid now has M9 and M8 at 2 um over
  the whole core, and denser M5 with M6 under every M8 strap over the stream table's register files.
* Each level's sign-off feeds each rail at its family's worst measured phase
  (``make ir-sources``); the integration notes drop the bump-placement requirement.
* The base's pin channels take spare groups (47 groups, 658 cells), which brings its channel
  registers within 22.4 um of a spare flop instead of 38.8 um.
* The grade holds its pin channels and the strip beside history bank 0 at 55%, between the 60% and
  50% that each overflowed one track at global route.
* The metal-only revision's plan follows the functional revision's netlist as rebuilt (16 spares),
  and its rounds hold every untouched net's wiring fixed during the detailed route, so the held
  masks stay unchanged (``make eco3-masks``); before that the router had moved three untouched
  nets onto new V5 and M6 shapes.
* Silicon made from release 1.4's masks takes release 1.4's metal-only layout, which commit
  c77ff4c still builds.

Release 1.4
-----------

Release 1.4 is commit c77ff4c, and its record is runs/release_5.rst. It holds six levels, adding
the compact derivative ``quartzsite_tpf_compact`` to the five of release 1.3.

The clean-clone run took 9,235 s (2 h 34 min) and exited 2. The base, the floorplan and functional
revisions, the 1 GHz grade and the compact derivative gave SIGNOFF PASS. The metal-only revision
gave SIGNOFF FAIL on the frozen check's ``layer/M1`` alone, the 'tool:' row of ``signoff/pending``,
tried again with the same sign-off command (1.6d) and the same 23 V1 landings. Every own check
passed on all six levels, and the record check passed on each (26 or 27 recorded figures). The
lock check had no lock beside the clone's folder and counted as not applicable. The layouts of the
base, the grade, the metal-only revision and the derivative came out identical to those of the
working tree. The commits after c77ff4c change documents and run records only.

.. csv-table:: The compact derivative on its layout of commit 2a0f380 (compact_2)
   :header-rows: 1
   :widths: 45 55

   Figure, Result
   Verdict, "SIGNOFF PASS, 28 passed"
   "Setup at SS, hold at FF", "+81.3 ps at 1.176 ns, +9.0 ps"
   "Die area, core aspect ratio", "29,981 um2 (13.8% below the base), 1.6 to 1"
   "IR drop, VDD and VSS", 2.70% and 1.62% (12 bump pads a rail)
   "Power at the workload, TT (leakage)", 85.61 mW (1.563 mW)
   "core_clk skew at FF, SLVT share", "30.3 ps, 0.14%"
   "Placed cells, spare cells", "47,105, 504 in 36 groups (7 groups in the pin channels)"
   Floorplan and scan check, "1,283 of 1,283"

What it closed:

* A floorplan study of three macro arrangements at global route (runs/compact_1.rst) chose the
  chain ways beside the history banks, the only one without overflow and with the least wire
  (556.8 mm against 600.8 and 571.1 mm).
* The derivative's full layout met timing with no repair stage of its own, and its whole sign-off
  run passed every check (runs/compact_2.rst). Its spare groups also stand inside its pin
  channels, as the section's review asked, which brought the farthest channel register from
  84.6 um to 23.7 um of a spare flop.
* The equivalence checker proves the derivative's netlist equal to the RTL with both patches
  (``make compact-equiv``, exit 0). Scan shift passes through all 16 chains, the four-state check
  and ``make chain-load`` pass on the patched RTL at 1.176 ns, and the spare list passes with none
  used.
* The derivative saves 4,814 um2 a block (0.462 mm2 on the chip's 96 copies) at the same power, and
  costs 0.66 points of IR drop (2.70% against 2.04%).
* The specification's section on the derivative derives its outline, utilization, rows, pins,
  bands, grid, taps, spares and IR. The design review keeps the plan's four findings on it and the
  section's review, each with its run.
* ``make signoff`` builds and checks all six levels.

After the release run, the IR drop was measured over the phases of the chip's bump array
(runs/compact_3.rst). The derivative holds 3% at the assumed phase but reached 3.31% at about 5% of
the phases, and the base reached 3.21% at a like phase of its own corner. This stands as an open
item.

Release 1.3
-----------

Release 1.3 is commit c7fafa9, and its record is runs/release_4.rst. It holds five levels, adding
the 1 GHz grade ``quartzsite_tpf_1ghz`` to the four of release 1.2.

The clean-clone run took 8,799 s (2 h 27 min) and exited 2. The base, the floorplan and functional
revisions and the grade gave SIGNOFF PASS, and the metal-only revision gave SIGNOFF FAIL on its
'tool:' row alone. Every other part passed, and the record check found every recorded figure
again on all five levels (26 of 26 on the grade). The lock check had no lock beside the clone's
folder and counted as not applicable there. In the working tree it passed on the grade's recorded
run (runs/signoff_4.rst).

.. csv-table:: The 1 GHz grade on its layout of commit a260c1b (signoff_4)
   :header-rows: 1
   :widths: 45 55

   Figure, Result
   Verdict, "SIGNOFF PASS, 28 passed"
   "Setup at SS, hold at FF", "+31.4 ps at 1.000 ns, +11.4 ps"
   "Port registers from the mean core_clk arrival, SS", "13.3 ps over 171 registers (window 50 ps)"
   "IR drop, VDD and VSS", 2.39% and 1.98%
   "Power at the workload, TT (SRAMs, leakage)", "100.37 mW (91.07 mW, 1.566 mW)"
   "core_clk skew at FF, SLVT share", "20.5 ps, 0.63%"
   Floorplan and scan check, "1,225 of 1,225"
   Core reset against an acknowledged access (``make 1ghz-bridge-reset``), 80 of 80 runs

What it closed:

* The grade was synthesized at 1.000 ns and laid out with the base's stages and its own mode files
  (crossing bounds of 1,000 ps, budgets 0.520, 0.451, 0.550 and 0.400 ns). It met 1.000 ns in the
  first trial with 88.0% RVT, 11.3% LVT and 0.63% SLVT cells and no useful skew
  (runs/1ghz_1.rst), and its whole sign-off run passed every check (runs/signoff_4.rst).
* The equivalence checker proves the grade's netlist equal to the RTL with both patches
  (``make 1ghz-equiv``, exit 0). Scan shift passes through all 16 chains, the four-state check and
  ``make chain-load`` pass on the patched RTL at 1.000 ns, and the spare list passes with none used.
* The grade's bench list holds 12 runs, the sign-off command's most, three of them off the clock
  ties (runs/signoff_4.rst).
* The specification's section on the grade works every period-dependent figure again at
  1.000 ns. The design review keeps the plan's two findings on the grade and the section's review
  (eight findings, one of them not a fault), each with its run.
* The interface states the core reset against an acknowledged access one way. In
  ``make 1ghz-bridge-reset`` such a reset gives ERROR at 50% of the alignments at 1.000 ns and 10%
  at 1.176 ns, and always OKAY when it comes two core cycles after the acknowledge.
* The skew script also holds the port registers to 5% of the period from the mean arrival.
* The base's setup loss with the spare cells (+58.0 to +41.5 ps) was traced to the clock-tree
  stage's repair, which left a replay-context compare in RVT. The groups add no measurable path
  delay (runs/spares_slack.rst).

``tb-resets-phase-race`` entered ``signoff/pending`` with this release, because the bench's
``resets`` run fails by a race of its own at 1.000 ns and a fabric phase of 0.15 ns modulo 0.5.
The record also notes that the functional revision's own count of changed instances (2.49%, moved
cells included) differs from the 2.14% of sign-off's frozen figures in runs/signoff_3.rst. Both
are under 3%.

Release 1.2
-----------

Release 1.2 is commit 366ddf9, and its record is runs/release_3.rst. It holds four levels, adding
the metal-only revision ``quartzsite_tpf_eco3`` to the three of release 1.1, and it is the first
release with spare cells.

The first clean-clone attempt, at commit cb7f13a, failed after 5,793 s. ``make eco3`` had built the
metal-only revision's layout but not its patched copy (``build/eco3/src``) or its synthesis, which
that revision's sign-off run and four-state check read. Commit 366ddf9 makes ``make eco3`` build
both. The second attempt, at 366ddf9, took 6,001 s and exited 2. The base, the floorplan revision
and the functional revision gave SIGNOFF PASS (29, 30 and 30 passed). The metal-only revision gave
SIGNOFF FAIL on the frozen check's ``layer/M1`` alone, because under ``--release`` an open item
fails. Every other part passed, and the record check found every recorded figure again on all four
levels.

.. csv-table:: The four levels on the layouts built from commit 3e32703 (signoff_3)
   :header-rows: 1
   :widths: 28 18 18 18 18

   Figure, Base, Floorplan revision, Functional revision, Metal-only revision
   "Setup at SS, func", +41.5 ps, +41.9 ps, +40.7 ps, +38.8 ps
   "Hold at FF, func", +11.9 ps, +11.9 ps, +11.3 ps, +11.3 ps
   Placed cells, "45,477", "45,590", "46,564", "46,564"
   Changed against the start, n/a, 0.35%, 2.14%, "0 cells, 24 nets rewired"
   "IR drop, VDD", 2.04%, 2.04%, 2.04%, 2.04%
   Power at the workload, 85.58 mW, 85.64 mW, 85.67 mW, 85.66 mW
   "core_clk skew at FF, every sink", 23.1 ps, 22.9 ps, 22.5 ps, 22.4 ps
   Floorplan and scan check, 1173 of 1173, 1225 of 1225, 1225 of 1225, 1223 of 1223
   "Requests for a trigger line, workload", 3, 3, 0, 0 (bit at reset value)

What it closed:

* Spare cells. 39 groups are placed by query after global placement (``flow/spares.tcl``), each a
  scan flop on the ungated core_clk tree with D, SI and SE tied and off the chains, 13 dont_touch
  gates and a tie cell, none in a halo or pin channel. ``make spare-list`` lists them with their
  use, and ``make views`` writes the list with each level's views.
* The base, floorplan and functional revisions signed off whole on the spare-cell layouts
  (runs/signoff_3.rst).
* ``CTRL.TRIGGER_REPEAT`` and the metal-only revision's layout, with 12 spares used, 0 cells
  changed, the masks V1 to M5 alone changed (``make eco3-masks``) and its proofs passing
  (runs/eco3_1.rst, runs/eco3_2.rst).
* ``make signoff`` runs each revision's proof against its own patched RTL (``eco2-equiv`` and
  ``eco3-equiv``, exit 0 in the release run).

The metal-only revision's ``layer/M1`` item has stood in ``signoff/pending`` since this release.
The base's setup slack fell from +58.0 to +41.5 ps with the spare cells, which release 1.3 traced.

Release 1.1
-----------

Release 1.1 is commit 815a9c7, and its record is runs/release_2.rst. It holds three levels, adding
the functional revision ``quartzsite_tpf_eco2`` to the two of release 1.0. It has no spare cells.

The clean-clone run took 4,847 s (1 h 21 min) and exited 0. All three levels gave SIGNOFF PASS
(29, 30 and 30 passed), and every own check passed. The three final DEFs and the functional
revision's final netlist are equal byte for byte to those built from commit e80ddac, which run
eco2_2 signed off. The record check passed with 26 of 26, 27 of 27 and 27 of 27 figures.

.. csv-table:: The three levels in the release run (release_2)
   :header-rows: 1
   :widths: 34 22 22 22

   Figure, Base, Floorplan revision, Functional revision
   "Setup at SS", +0.058 ns, +0.058 ns, +0.050 ns
   "Hold at FF", +0.012 ns, +0.012 ns, +0.012 ns
   Placed cells, "44,780", "44,878", "45,851"
   "IR drop, worst rail (VDD)", 2.04%, 2.04%, 2.04%
   Power at the workload, 85.29 mW, 85.34 mW, 85.37 mW
   "Requests for a trigger line, workload", 3, 3, 0

What it closed:

* The functional revision, in which no replay context requests its own trigger line while it
  offers its trigger word, signed off whole (runs/eco2_2.rst). Its frozen check found no change to
  the floorplan revision's clock tree, ports, pins, pin order and outline, with the nine new scan
  flops excepted. Against the floorplan revision it adds 973 instances (2.17% of the base).
* The equivalence checker proves the functional revision's netlist equal to the patched RTL
  (``make eco2-equiv``, exit 0). That proof ran on the working checkout's build, whose final
  netlist is equal byte for byte to the release's. The release run finds the netlist different
  from the 1.0 RTL (``eco2-equiv-1.0``).
* A new workload lowered the power from 86.9 to 85.3 mW, and with it the IR drop from 2.05% to
  2.04% on every level.

Release 1.0
-----------

Release 1.0 is commit ac7165c, and its record is runs/release_1.rst. It holds two levels, the base
``quartzsite_tpf`` and the floorplan revision ``quartzsite_tpf_eco``, and it has no spare cells.

A clean clone of commit e7396d2 ran ``make signoff`` in 6,009 s (1 h 40 min). Fifteen of its
sixteen parts passed. The floorplan revision's floorplan check failed in its script, not on the
layout, because ``make signoff`` handed it the revision's folder as the base's. Commit ac7165c gives
that check the base's folder and changes ``scripts/signoff_all.sh`` alone, which no stage reads.
The same clone, pulled to ac7165c, ran the failed part again on the same layouts in 12 s, and it
passed. Release 1.0 therefore has the layouts, views and sign-off runs of the e7396d2 run, whose
DEF files equal line for line those that signoff_2 and eco_1 signed off. The record check passed
in both runs (18 and 19 figures). An earlier clean-clone run of d2e5d07 had been stopped during its
first sign-off run, so that the release would cover later commits.

.. csv-table:: The two levels in the release run (release_1)
   :header-rows: 1
   :widths: 40 30 30

   Figure, Base, Floorplan revision
   Verdict at the release bars, "SIGNOFF PASS, 29 passed", "SIGNOFF PASS, 30 passed"
   "Setup at SS, hold at FF", "+0.058 ns, +0.012 ns", "+0.058 ns, +0.012 ns"
   "Logic cells, routed", "44,780", "44,878"
   core_clk skew at FF (own script), 25.1 ps, 25.3 ps
   "IR drop, worst rail", 2.05%, 2.05%
   Power at the workload, 86.9 mW, 87.0 mW
   "Instances added, resized, moved against the base", n/a, "98, 76, 10 (0.41%)"

What it closed:

* The base signed off whole (runs/signoff_2.rst) once the scan chains were stitched clock gate by
  clock gate. That took the hold buffers from 2,944 to 661 and the logic cells from 47,001 to
  44,780.
* The floorplan revision moves ``pf_valid``, ``pf_data`` and ``pf_credit`` (52 pins) from the east
  edge to the south edge, and its request outputs take 0.647 ns of output delay instead of 0.470 ns
  (runs/eco_1.rst). Its frozen check passed against the base's final layout (clock tree, logic,
  ports, pins other than the 52 request pins, pin order and outline).
