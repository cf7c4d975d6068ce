IR drop at the worst bump phases: grid candidates of the base
==============================================================

Release 1.4's base drops 3.25% on VDD and 3.47% on VSS at the worst phases of the bump arrays
(runs/ir_phase_1.rst), both at the stream table's register file ``u_table_high`` in the north-west
corner. At those phases about 77% of the drop lies in M9 and M8, which spread the current of pads
42 um or more away to the corner, 13% in M5 and its V5 cuts over the register file, 4% in M6 and
the stacks through M7, and 5% in the macro's own M4 stripes and V4 (runs/ir_phase_1.rst, section
Where the drop lies). The grade takes the same grid with 18% more SRAM power, so the base must come
out near 2.5% for the grade to hold 3%.

We therefore changed the grid where the current flows, in the order of the plan: first the
spreading layers, which carry no signals, then the grid over the register files. Each candidate is
a settings file of ``flow/grid_study/`` laid out by ``make grid-study-NAME`` from the base's
synthesis through detailed routing, because the IR check extracts the routed wires and fails on a
placed database ("extraction found no routed net"). Each was judged by the sign-off command's ir
check alone (``make ir-phases`` with a list of phases) at the release 1.4 base's worst phases, or
at its own edge phases where its M9 straps moved, and at the grade's SRAM power (the base's
layout with the grade's limits file, so 3.53 and 5.88 mW for the macros and the base's logic
power). The release 1.4 base ran the same way on its routed database (5_route) for the baseline.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Candidate
     - Grid
     - Why
   * - wide_top
     - M9 in pairs of 5.118 um with 1 um gaps at 12.236 um (was 1.6 um at 6.144 um), M8 2.0 um
       (was 1.8 um) and drawn on to the core's edges for both nets
     - M9 has no width limit and M8 is at its limit, so the spreading sheet falls from 1.54 to 0.96
       ohm per square along M9 and from 1.37 to 1.23 across on M8, for each net. Neither layer
       carries signals.
   * - wide_top_dense_m6
     - wide_top, and an M6 strap under every M8 strap over the two register files (10 straps)
     - halves the M5 run from the macro's stripes to the nearest M6 and doubles the stacks
   * - wide_top_dense
     - wide_top, and over the register files M5 at 1.08 um (was 2.16 um) with the M6 straps
     - M5 and V5 held 13% of the drop: twice the straps and cuts at half the run
   * - edges_dense
     - wide_top_dense with the pairs moved to start at 3.961 um and a 1.6 um VSS strap at each end
       of the core
     - in the wide pairs VSS's first strap stood 7.5 um in against VDD's 1.4 um, so a VSS bump had
       to come 6 um nearer the west edge to reach it; with the end straps both nets have M9 within
       4 um of both edges

Results
-------

.. list-table:: VDD and VSS drop at TT at the phases named (dx, dy in um), and at the grade's SRAM
   power; the register file's own drop in mV in parentheses
   :header-rows: 1
   :widths: 18 22 22 19 19

   * - Candidate
     - VDD
     - VSS
     - VDD, grade SRAM
     - VSS, grade SRAM
   * - release 1.4 (5_route)
     - 3.19% at (38.441, 42.514); 2.98% at (37.5, 0)
     - 3.41% at (16.041, 17.514); 2.71% at (12.5, 25)
     - not run
     - not run
   * - wide_top
     - 2.36% (16.5); 2.15%
     - 2.85% (20.0); 2.11%
     - not run
     - not run
   * - wide_top_dense_m6
     - 2.35% (16.4); 2.13%
     - 2.84% (19.9); 2.10%
     - not run
     - not run
   * - wide_top_dense, at its own edges
     - 2.05% at (37.5 to 38.442, 42.514); 1.83% at dy 0
     - 2.52% at (18.5, 17.514); 2.46% at (19.56, 17.514)
     - 2.19%
     - 2.70%
   * - edges_dense, at its own edges
     - 2.22% at (39 to 40, 42.514); 2.15% at (41.042, 42.514)
     - 2.08% at (11.5 to 13.442, 17.514); 1.69% at dy 7.486
     - 2.38%
     - 2.23%

The wide top layers took 0.83 points off VDD and 0.56 off VSS at the same phases, as the sheet
sums predict for a drop that is three quarters spreading. M6 under every M8 strap took almost
nothing (0.02 points), but the specification's review found why: in all three candidates with
them, those straps had no V5 via to the M5 below, because the grid stage took only M5 straps that
span the whole macro and the dense M5 straps stop short of it. They were joined to M8 by their
stacks and carried no current. The denser M5 took 0.3 to 0.4 points on its own, since it halves
the run along the macro's M4 stripes and the current of each M5 strap and doubles the V5 cuts.
The final grid gives every crossing its via (78 on the base), and the grid stage now fails on a
strap that crosses no M5. With the wide
pairs, however, VSS's worst phase moved to its own, later edge, and VSS came out 0.47 points above
VDD. The end straps evened the two nets, and edges_dense is the first candidate whose worse rail
stays near 2.2% at its edges and whose grade figure, scaled for the grade's higher logic power as
at the assumed phase (2.39% against 2.04%), stays under 3%. The drop is the same for every phase
at which each pad covers the same straps, which is why neighbouring phases read alike.

Global and detailed routing
---------------------------

.. list-table:: Global route of the candidates and release 1.4's base, and its setup at SS and hold
   at FF after the global route's repair
   :header-rows: 1

   * - Layout
     - Overflow
     - Setup
     - Hold
     - Guides (mm)
     - Detailed route
   * - release 1.4
     - 0
     - +13.1 ps
     - +11.5 ps
     - 435.1
     - +28.5 ps, 0 violations
   * - wide_top
     - 0
     - +13.1 ps
     - +11.5 ps
     - 435.1
     - +28.6 ps, 0 violations
   * - wide_top_dense_m6
     - 0
     - +19.2 ps
     - +10.2 ps
     - 435.4 (M6 +1.0)
     - +29.4 ps, 0 violations
   * - wide_top_dense
     - 0
     - +38.9 ps
     - +11.6 ps
     - not measured
     - +53.6 ps, 0 violations
   * - edges_dense
     - 0
     - +38.9 ps
     - +11.6 ps
     - not measured
     - +53.7 ps, 0 violations

wide_top changes M8 and M9 alone, so its placement and global routes came out identical to the
base's, guide for guide. The M6 straps over the register files took 1.0 mm of M6 guides, and the
dense M5 moved the placement enough to change setup by noise-sized amounts. The guide lengths of
the last two candidates were not measured before the base's settings changed (below), which
rebuilt their folders; the final layout's are in runs/ir_phase_3.rst.

Decision
--------

edges_dense, with its M6 straps joined to M5, became the base's grid (``flow/settings.tcl``), and
the derivative takes it with its own M9 pitch (``compact/settings.tcl``: 5.032 um pairs at 12.064 um, so that the end strap fits
inside its narrower die). The first full layout with it and with the derivative's spare groups in
the pin channels overflowed by one M6 track at the west edge of history bank 0 (120% at (140.2,
71.8) um, against 116 to 118% there on every earlier layout), where the west-to-east traffic climbs
onto M6 over the bank. The cells in a 10 um strip beside the bank's upper half are now held to the
pin channels' 60% during global placement (``bank_edge_width``), and the base then routed with no
overflow, its tightest area at 116% and 0.5% of the die above 100%. Other phases, the grade and the
derivative were measured on the final layouts (runs/ir_phase_3.rst).

The whole sign-off runs of the base and the floorplan revision on this grid then failed the DRC
deck's maximum width of M9 (runs/ir_phase_3.rst), a rule that the kit's LEF does not state, so the
wide pairs were given up for 2 um M9 at a 6 um pitch. That grid was judged on its final layouts
only (runs/ir_phase_3.rst), not as a candidate of its own.
