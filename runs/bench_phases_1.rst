Testbench phases and resets
===========================

The block has two asynchronous clocks, ``core_clk`` (1.176 ns, or 1.000 ns in the 1 GHz grade)
and ``fabric_clk`` (2.5 ns), and a testbench that drives every input a fixed skew after an edge of
its own clock and samples a fixed skew before the next one. Until release 1.5 the fabric phase of
a run came from a hash of the test's name, the seed changed neither the phase nor the random
numbers, and ``both_resets`` drove ``core_rst_n`` at a fabric drive point, which lands exactly on
a ``core_clk`` edge at some phases. Release 1.6 changes only the testbench. This record gives the
new drive points, the phases that the seed reaches, the reset cases and the regression over seeds,
phases and both periods (``make bench-phases``).

Drive and sample points
-----------------------

The bench's timescale is 1ns/1ps, so every event lies on a whole picosecond. The half periods are
588 ps (1.176 ns), 500 ps (1.000 ns) and 1250 ps (fabric), and the fabric phase is taken to a
2 ps step, so every edge of either clock lies on an even picosecond. The drive skew is now 101 ps
and the sample skew 51 ps, both odd, so every drive point and every sample point lies on an odd
picosecond. No input can then change on an edge, at any phase and at either period. The
testbench checks that ``+period_ns`` gives a whole number of 2 ps steps per half period and fails
the run otherwise.

Three places drove an input outside its own domain's drive points, and each now waits for one:

* ``both_resets`` dropped both pins at a fabric drive point. The fabric pin now falls there and
  the core pin at the next core drive point, and each rises at a drive point of its own clock.
* The random inputs of the resets run were quietened at one instant for both domains. Each domain
  is now quietened at the drive point where its own reset pin rises.
* The AHB master idled the bus at its sample point when it saw the fabric reset or gave up on a
  hung transfer, and the registers run set the other slave's wait flag (and so ``ahb_hready``)
  just after a sample point. Both now happen at the next fabric drive point.

``ahb_hready`` still follows the design's own ``ahb_hreadyout`` without delay, as the bus
multiplexer does, so it changes on fabric edges. It is the one input that the argument above does
not cover.

A probe bound into a scratch copy of the bench recorded every change of every input pin of the
design but ``ahb_hready``, and every rising edge of both clocks. Runs of release 1.5's bench and of the new one:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Input changes
     - On a rising edge
     - Verdicts
   * - release 1.5, ``resets``, 1.000 ns, phase 0.15 ns
     - 1
     - 2,736
     - 824
     - BENCH FAIL
   * - release 1.5, ``resets``, 1.000 ns, phase 0.65 ns
     - 1
     - 2,738
     - 814
     - BENCH FAIL
   * - release 1.5, ``resets``, 1.176 ns, phases 0.15, 0.25 and 0.65 ns
     - 3
     - 8,258
     - 52
     - one BENCH FAIL (0.65 ns)
   * - release 1.6, every test, both periods, 17 seeds (5 on ties)
     - 340
     - 1,379,056
     - 0
     - all BENCH PASS

The 1.176 ns failure at 0.65 ns is the same race as the one at 1.000 ns ("train_ready 0 in cycle 2
after core_rst_n fell, before the internal reset acts"). At 1.176 ns a fabric drive point meets a
core edge at most once in each 735 ns, so the race shows only where a reset falls on such a
meeting.

Phases and seeds
----------------

A rising fabric edge lies at phase + 1250 + 2500k ps and a rising core edge at T/2 + mT, so the two
meet at some time when phase + 1250 - T/2 is a multiple of gcd(T, 2500). At 1.000 ns the gcd is
500 ps and the ties are the phases 0.25, 0.75, 1.25, 1.75 and 2.25 ns. One fabric edge in two then
lands on a core edge and the other halfway between two. At 1.176 ns the gcd is 4 ps, every phase
of the form 4j + 2 ps is a tie, once in each 735 ns, and the other phases come within 2 ps. The
five phases above are ties at both periods.

The seed (``+seed=N``, default 1) now sets the phase and seeds the random numbers::

    phase = 2 ps x ((617 N) mod 1250)

617 and 1250 share no factor, so every phase on the 2 ps grid over the whole fabric period comes
from exactly one seed in each 1250, and neighbouring seeds land far apart. Seeds 375, 1125, 625,
125 and 875 (and each of them plus a multiple of 1250) give the ties 0.25, 0.75, 1.25, 1.75 and
2.25 ns. ``+fabric_phase_ns`` still names a phase, which is taken to the nearest 2 ps step. The
first line of every run gives both, for example::

    INFO: test fabric_reset, seed 375, core_clk 1.176 ns, fabric_clk 2.500 ns with phase 0.250 ns

What the phases found
---------------------

The first sweep failed ``fabric_reset`` at 1.176 ns and phase 0.250 ns (seed 1625), with release
1.5's bench as well::

    FAIL: core cycle 2172: write offered during the fabric reset: register 004 reads 00000000, expected 00000006
    FAIL: core cycle 2412: core traffic during fabric resets: 1341 requests in 1536 cycles, 205 misses

The case holds a write address phase on the bus from the drive point where ``fabric_rst_n``
falls. The first two edges after the fall still find the bridge out of reset, since the interface
description starts the internal reset at the second edge and the ports act on it from the third.
So the bridge took the address phase at the first edge and, whenever the acknowledge of the previous access had
already fallen, raised its request with the bus's write data of 0 before the reset cleared it.
The register block saw the request and wrote 0 to DEGREE. That is the design working as
specified, and the bench's expectation was wrong. The case now starts the address phase at the
third drive point after the fall, so that only edges inside the internal reset see it. No other
case failed at any phase that was run.

Reset cases
-----------

The reset lengths are counted in cycles of each clock (4 core cycles, 4 fabric cycles), so every
case below runs the same way at both periods. The sign-off lists run each test once at its
level's period, and ``make bench-phases`` runs each at both periods over 220 seeds. The last two
rows of the resets run are new in this release, and the sweep-end row and the offsets of the core
reset sweep were added after the bench was reviewed (see Review findings).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 8 8 8 8 16

   * - Run
     - Case
     - Alone
     - Mid-traffic
     - Minimum length
     - Random start
     - Each cycle of a transfer
     - Access in the first cycle after
   * - ``core_reset``
     - core reset while streams replay, feedback comes and the AHB port reads back to back;
       credits and feedback sent during the reset
     - core
     - yes
     - yes
     - no
     - no
     - record held on the port taken in the first ``train_ready`` cycle; AHB reads across the
       reset and sweep judged
   * - ``fabric_reset``
     - fabric reset in mid-write with core traffic; a write held on the bus during the reset
     - fabric
     - yes
     - yes
     - no
     - 16 fabric cycles of a write
     - read in the first cycle the bridge takes, after every reset
   * - ``resets``
     - both resets from power-up with random inputs
     - no
     - no
     - yes
     - yes
     - no
     - read in the first fabric cycle, ERROR during the sweep
   * - ``resets``
     - both resets in mid-traffic with random core inputs
     - no
     - yes
     - yes
     - no
     - no
     - as above
   * - ``resets``
     - core reset alone at each of 28 core cycles from the address phase's edge, each at 8
       positions of the access against ``core_clk`` (0 to 7 idle fabric cycles ahead of it),
       reads and writes
     - core
     - no
     - yes
     - no
     - 28 core cycles, 224 steps
     - the access itself judged
   * - ``resets``
     - core reset alone, one read whose first data-phase cycle ends at the second and one at the
       third fabric edge after the busy flag falls
     - core
     - no
     - yes
     - no
     - no
     - ERROR and OKAY
   * - ``resets``
     - both resets at each of 12 fabric cycles of an access
     - no
     - no
     - yes
     - no
     - 12 fabric cycles
     - read in the first fabric cycle, ERROR during the sweep
   * - ``resets``
     - core reset alone after random records, feedback and configuration, random core inputs
       while low
     - core
     - yes
     - yes
     - yes
     - no
     - read in the first fabric cycle after the pin rises (ERROR), read in the first after the
       sweep, record taken in the first ``train_ready`` cycle
   * - ``resets``
     - fabric reset alone after a random configuration with core traffic, random bus in all 4
       edges that the bridge ignores, a write to ``TIMEOUT`` in one of them
     - fabric
     - yes
     - yes
     - yes
     - no
     - read in the first cycle the bridge takes, then every register

Regression
----------

``make bench-phases`` runs every test of the base's bench list and those of
``BENCH_PHASES_EXTRA_TESTS`` (default ``drops``) at 1.176 and 1.000 ns, with seeds 1 to 200 and
four seeds on each of the five tie phases, in the four-state simulator, six runs at a time
(``BENCH_PHASES_JOBS``). A run passes only if it exits 0, its last bench line is BENCH PASS and its
first line names the seed, period and phase that were asked for. A crash, a time-out or a run
without a verdict is a failure. The command ends with one line and exits 1 on any failure. Its
run on the tree as delivered ended::

    period 1.176 ns: tie phases 0.250 0.750 1.250 1.750 2.250 ns, 220 seeds
    period 1.000 ns: tie phases 0.250 0.750 1.250 1.750 2.250 ns, 220 seeds
    BENCH-PHASES PASS runs 4400, failures 0, tests workload latency credits vectors core_reset fabric_reset resets registers random drops, seeds 220, phases 204, periods 1.176 1.000 ns, 353 s

Seeds 1 to 200 give 200 different phases and the tie seeds add four, since seed 125 already gives
1.75 ns. The six runs at a time used 49 minutes of processor time in the 353 s, about 8 processors
on average, because each run of the simulator keeps a second thread busy for part of the time.
``BENCH_PHASES_JOBS`` and ``BENCH_PHASES_SEEDS`` set the load and the length.

The same 4,400 runs with the two-state simulator's binary of the sign-off bench passed in 146 s,
and with the grade's patched RTL and vectors in 153 s.

Two bad inputs were tried. A scratch copy of the bench with the old ``fabric_reset`` expectation
failed on the tie (``FAIL fabric_reset period 1.176 seed 1625 phase 0.250``, then ``BENCH-PHASES
FAIL runs 500, failures 1``, exit 1), and a run limit of 0.3 s turned every run into "no verdict
after 0.3 s" and the line into ``BENCH-PHASES FAIL runs 10, failures 10``. A simulator command
that does not exist gives "did not start" for every run.

Sign-off bench
--------------

Each list now has 10 runs: the nine tests and ``drops``, each with a seed of its own. Four sit on
ties: ``fabric_reset`` (seed 375, 0.25 ns), ``registers`` (625, 1.25 ns), ``latency`` (125,
1.75 ns) and ``vectors`` (875, 2.25 ns). ``core_reset`` (seed 525, 0.35 ns) and ``resets``
(seed 25, 0.85 ns) are off the ties, so at 1.000 ns their accesses see both wait-state classes
(4 and 5) and not only the 5 of a tie. The grade's list no longer needs its three runs at named
phases, and every list is the same apart from the period and the vectors' folders. The levels' copies were made by their own make rules into a
scratch folder, since their lists name the copies.

``signoff run CONFIG --only design,bench`` of each level, and the runs' own wall time from the
simulator's report lines:

.. list-table::
   :header-rows: 1

   * - Level
     - Period
     - Runs passed
     - Bench check
     - Wall time of the runs
   * - base (also the floorplan revision)
     - 1.176 ns
     - 10 of 10
     - PASS, 42 s with the build
     - 1.66 s
   * - 1 GHz grade
     - 1.000 ns
     - 10 of 10
     - PASS, 49 s
     - 1.71 s
   * - compact derivative
     - 1.176 ns
     - 10 of 10
     - PASS, 45 s
     - 2.38 s
   * - functional revision
     - 1.176 ns
     - 10 of 10
     - PASS, 48 s
     - 1.85 s
   * - metal-only revision
     - 1.176 ns
     - 10 of 10
     - PASS, 48 s
     - 2.55 s

Every list also passed in the four-state simulator at 1.176 and 1.000 ns, and in the two-state one
at the period that its level does not use. The functional revision's list takes the case list from
tb/ and the vectors from its own copy, so its ``vectors`` run fails ("cannot open its .stim or
.exp") whenever the copy is older than a change of the case list. That happened once here and
passed after the copy was made again.

Over every phase
----------------

All 1,250 phases of the 2 ps grid (seeds 1 to 1250) at both periods, every test, with the
two-state binary of the base's sign-off bench::

    BENCH-PHASES PASS runs 25000, failures 0, tests workload latency credits vectors core_reset fabric_reset resets registers random drops, seeds 1250, phases 1250, periods 1.176 1.000 ns, 873 s

Review findings
---------------

The bench was reviewed with scratch copies of the RTL that carry planted faults. Four of its
reset checks were too loose, and each is now held to the edge counts of the interface
description's "Resets at the ports".

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Finding
     - Fix
     - Planted fault
     - Result
   * - ``train_ready`` was accepted 256 to 272 cycles after ``core_rst_n`` rose
     - it must rise at exactly the 259th edge, and the resets run adds one read whose first
       data-phase cycle ends at the second fabric edge after that core edge (ERROR) and one at
       the third (OKAY)
     - the sweep held active 8 cycles longer, which moves ``train_ready`` and the busy flag
       together
     - 20 of 20 runs (the 10 runs of the list at both periods) fail with "train_ready rose 267
       cycles after core_rst_n, not 259", and the resets run's OKAY read gets ERROR
   * - accesses across a core reset were judged in windows of 3 core and 4 fabric periods
     - an access is judged by the fabric edge that ends its first data-phase cycle: either
       response before the third fabric edge after the fourth core edge, ERROR from there to
       the third fabric edge after the flag falls, OKAY after that. An access whose req can
       only have risen after the pin fell must get ERROR.
     - a third flop on the bridge's busy synchronizer
     - the resets run fails at all 10 seeds tried at both periods (20 of 20), at the sweep-end
       read, and in 13 of them also at the first read after the sweep from a random state
   * - the core reset sweep counted core cycles from the call of the master's ``run``, so no
       reset fell in the core cycle in which req rises
     - the cycles are counted from the address phase's fabric edge, and 0 to 7 idle fabric
       cycles ahead of each access move it against ``core_clk``
     - none, a probe in a scratch copy logged req and the reset pin instead
     - at both periods every core cycle from 7 (1.000 ns) or 5 (1.176 ns) before req rises to
       24 after gets a fall, and the core cycle of the rise gets one before and one after it
   * - the bus was random in only 2 of the 4 edges in which the bridge ignores transfers, and
       about 44% of seeds offered no transfer
     - the bus is random from the drive point ahead of the first ignored edge to the one ahead
       of the last, and one of the 4 cycles, chosen at random, offers a write to ``TIMEOUT``
     - none
     - every seed offers a write, which the register read-back after the reset would show

In the sweep-end reads the busy flag falls at the 259th core edge and the bridge's two-flop
synchronizer passes it on at the second fabric edge after that, so the access decided at the
third edge is the first one served. In simulation this is exact at every phase, which is why the
bench asks for ERROR at the second edge. The sweep of 224 steps makes the resets run longer
(86 us at 1.176 ns, up from about 21 us of simulated time).

The planted faults were run in scratch copies of the tree with the new bench, in the two-state
simulator::

    sweep held 8 cycles longer, every test of the list, 1.176 and 1.000 ns:
    BENCH FAIL workload: 1 failed checks, first: train_ready rose 267 cycles after core_rst_n, not 259
    BENCH FAIL resets: 243 failed checks, first: train_ready rose 267 cycles after core_rst_n, not 259
    third flop on the busy synchronizer, resets, seeds 1 2 3 25 125 375 525 625 875 1625, 1.176 and 1.000 ns:
    BENCH FAIL resets: 3 failed checks, first: sweep end, access decided 3 fabric edges after the busy flag falls: ... got ERROR

Every list was run again with ``signoff run CONFIG --only design,bench`` on the released RTL,
the grade's, derivative's and metal-only revision's lists on a fresh patched copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Period
     - Runs passed
     - Bench check
     - Wall time of the runs
   * - base (also the floorplan revision)
     - 1.176 ns
     - 10 of 10
     - PASS, 47 s with the build
     - 2.50 s
   * - 1 GHz grade
     - 1.000 ns
     - 10 of 10
     - PASS, 47 s
     - 2.49 s
   * - compact derivative
     - 1.176 ns
     - 10 of 10
     - PASS, 47 s
     - 2.62 s
   * - functional revision
     - 1.176 ns
     - 10 of 10
     - PASS, 43 s
     - 2.17 s
   * - metal-only revision
     - 1.176 ns
     - 10 of 10
     - PASS, 47 s
     - 2.65 s

``make bench-phases`` on the same tree ended::

    BENCH-PHASES PASS runs 6800, failures 0, levels base eco2 eco3, tests workload latency credits vectors core_reset fabric_reset resets registers random drops, seeds 220, phases 204, periods 1.176 1.000 ns, 568 s

Not checked
-----------

* The sign-off command's mutants and coverage checks ran on the bench before the review's fixes
  (runs/mutants_2.rst), and its gate-level check on the base alone; the whole sign-off runs of
  runs/release_7.rst run all three on the final bench.
* The four-state runs of ``make bench-fourstate`` still list the nine tests without ``drops``.
* ``make bench-phases`` reads the working tree, so an edit of the RTL or the vectors while it runs
  shows up as failures.
* ``make bench-phases`` runs the base's RTL with 200 seeds and the functional and metal-only
  revisions' copies (the latter is the grade's and the derivative's RTL) with 40 seeds each, all
  with 4 on each tie. The full 1,250-phase sweep ran in the two-state simulator alone, and on the
  bench before the review's fixes.
* The fabric reset is swept over the cycles of a write only. At 1.000 ns the idle fabric cycles
  of the core reset sweep give only two positions against ``core_clk``, 500 ps apart.
