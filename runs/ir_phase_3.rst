IR drop over the bump phases: release 1.5's layouts
===================================================

Wide M9 pairs
-------------

The grid of runs/ir_phase_2.rst (wide M9 pairs with a narrow VSS strap at each end, 2 um M8 over
the whole core, denser M5 and joined M6 over the stream table's register files) moves the worst
phases, so the phases were measured again on the final layouts of commit e523585 (the base) and
of the derivative with its own M9 pitch. Each figure is one run of the sign-off command's ir check
alone (``make ir-phases``, with --resume for the runs that a full build disk had stopped), at TT
with the workload's power, with a pad feeding a strap only where it overlaps it by 0.11 um or more.

For each rail the plan held the plane in steps of 25 um (4 phases), the edge phases of the stream
table's corner (both sides of the column's and the row's edge, and their pairs) and both pads gone
at the other three corners, and one phase in every stretch of dx behind the west and east edge
phases, at the row's edge phase of the stream table's corner and of the south-east corner, where
the history banks stand: 21 phases for each rail of the base, 21 and 19 for the derivative. Other
phases were not measured.

.. list-table:: Worst measured drop at TT against the 3% limit (21 mV)
   :header-rows: 1

   * - Family
     - VDD
     - VSS
     - Plane (VDD, VSS)
     - Release 1.4 (runs/ir_phase_1.rst)
   * - Base and its revisions
     - **2.11%** (14.7 mV) at (38.359, 42.664), a clock buffer beside the stream table
     - **1.97%** (13.8 mV) at (7.241, 17.664), ``u_table_high``
     - 0.89 to 1.38%, 0.86 to 1.21%
     - 3.25%, 3.47%
   * - Compact derivative
     - **1.81%** (12.7 mV) at (46.305, 37.601), ``u_table_high``
     - **1.82%** (12.7 mV) at (15.273, 12.601), ``u_table_high``
     - 0.68 to 0.72%, 0.71 to 0.88%
     - 3.52%, 3.22%
   * - 1 GHz grade
     - not measured on its final layout (below)
     - not measured
     -
     - not measured

Every worst phase is a stretch phase: the pad column just past the stream table's edge has left
the outermost strap, and the next column in covers one strap only, as the specification's review
predicted. The stretches at the south-east corner stayed lower (base 1.64% and 1.49%, derivative
1.39 to 1.41%). At the phase assumed until release 1.4 the base now drops 1.13% and 0.90% and the
derivative 0.68% and 0.74%. The sign-off configurations feed each rail at these worst phases
(``make ir-sources``).

The whole sign-off runs of the base and the floorplan revision on these layouts, with each rail
fed at the worst phases above, passed every check but DRC (27 and 28 passed; setup +56.9 ps at SS,
hold +11.2 ps at FF, IR 2.11% and 1.97%, 85.68 mW at the workload)::

    FAIL  drc          3 of 4 items passed, 1872 s
            fail rule/M9.W.5: 37 of 'Max. width of M9 : 2000nm' at (159.47, 74.12) in quartzsite_tpf,
            (165.59, 74.12) in quartzsite_tpf, (24.87, 74.12) in quartzsite_tpf and 34 more; stock blocks have none
    SIGNOFF FAIL quartzsite_tpf (not signed off): 27 passed; failed: drc

The kit's LEF gives M9 no maximum width, but the deck allows 2 um. M9 is therefore back at 2 um,
in pairs at a 6 um pitch from the die's west edge (1.20 ohm per square for each net, against 0.96
for the wide pairs and 1.54 in release 1.4), with the rest of the grid unchanged. The runs of that
grid follow.

2 um M9
-------

Every figure below is one run of the sign-off command's ir check alone (``make ir-phases``), at TT
with the workload's power, on the final layouts built from commit a0a697c (the base's and the
derivative's were unchanged from commit d772a01, the grade's came from commit 6192b82). The base's
figures hold for its three revisions, whose grid, macros and supply straps are the base's.

For each rail the plan held the plane at a step of 25 um (4 phases: dx and dy of 0 and 25 um), the
edge phases of the stream table's corner (both sides of the column's and the row's edge, 0.4 um
apart, and their pairs) and both pads gone at the other three corners, and one phase in every
stretch of dx behind the west and east edge phases, at the row's edge phase of the stream table's
corner and of the south-east corner: 23 phases for each rail of the base and the grade. The
derivative's edge and stretch phases (18) ran first and its plane (4) in a run of its own
(build/ir_phases/compact_r16_plane). The edge phases 0.4 um apart on each side of the worst are the
fine step. Other phases were not measured.

.. list-table:: Worst measured drop at TT against the 3% limit (21 mV), 2 um M9
   :header-rows: 1

   * - Family
     - VDD
     - VSS
     - Plane (VDD, VSS)
     - At the phase assumed until release 1.4 (VDD, VSS)
     - Release 1.4 (runs/ir_phase_1.rst)
   * - Base and its revisions
     - 2.23% (15.6 mV) at (38.291, 42.664), a clock buffer at the north edge beside the stream
       table
     - **2.45%** (17.2 mV) at (16.291, 17.664), ``u_table_high``
     - 0.95 to 1.42%, 0.93 to 1.38%
     - 1.24%, 1.01%
     - 3.25%, 3.47%
   * - 1 GHz grade
     - 2.55% (17.9 mV) at (38.291, 42.664), ``u_table_high``
     - **2.88%** (20.1 mV) at (16.291, 17.664), ``u_table_high``
     - 1.11 to 1.63%, 1.10 to 1.62%
     - 1.39%, 1.18%
     - not measured (the runs failed when the build disk filled)
   * - Compact derivative
     - 2.13% (14.9 mV) at (46.796, 37.399), ``u_table_high``
     - **2.31%** (16.2 mV) at (24.796, 12.399), ``u_table_high``
     - 0.81 to 1.03%, 0.87 to 2.01%
     - 0.81%, 0.92%
     - 3.52%, 3.22%

Every worst phase is an edge phase or the stretch that holds it: the pad column just past the
stream table's west edge has left the outermost strap of its rail, and the row has just left the
straps' ends. The stretches at the south-east corner, where the history banks stand, stayed
lower (base 0.89 to 1.71% on VDD and 1.01 to 2.04% on VSS). Against the wide pairs the base's worst rose by 0.12 points on VDD and 0.48
on VSS, and the derivative's by 0.32 and 0.49.

The sign-off configurations feed each rail at its family's worst measured phase
(``make ir-sources``, the phases in flow/ir.mk): the base and its revisions
``signoff/power_sources.toml``, the grade ``signoff/1ghz_power_sources.toml`` and the derivative
``signoff/compact_power_sources.toml``. The whole sign-off runs of all six levels with these feeds
are in runs/signoff_5.rst; their ir check gives the same figures as the phase runs above.

The grade
---------

The grade's first layout on the new grid was built before the M6 straps over the register files
had their V5 vias, and its phase runs on that layout were stopped when that was found. Rebuilt with
the vias, it was laid out with the settings below, each judged at global route.

.. list-table:: The grade's global route on the 2 um M9 grid
   :header-rows: 1

   * - Settings
     - Overflow
     - Where, and why
   * - The base's: pin channels and the strip west of history bank 0 at 60%
     - 1 edge, vertical
     - in the pin channel between history banks 0 and 1: the grade's cells take 2.7% more area
       than the base's (7,923 against 7,717 um2 after global route), and the channel fills with
       logic of the replay contexts
   * - Channels and strip at 50%
     - 1 edge, M6 horizontal
     - at (140.2, 76.9) um, bank 0's west edge: the logic that left the channel moved west of the
       bank, and its wires to the channel cross the bank on M6, the only horizontal layer over it
       (8 wires on 7 tracks)
   * - The base's, without the strip (build/1ghz_g1)
     - 1 edge
     - as in the first row; the strip does not cause it
   * - Channels and strip at 55% (build/1ghz_g2, then ``1ghz/settings.tcl``)
     - none
     - setup +20.0 ps at global route, +38.5 ps after detailed route, 0 router violations; the
       tightest area, at bank 0's west edge, stays at 119% of what detailed routing can fill

Another try without the corridor failed at its pin stage, which takes the corridor's window.

55% lies between the two settings that each overflowed one edge, one in the channel and one at
the bank's edge, and the grade at 55% routes with neither. The grade keeps its margin of one track
there, which a larger grade logic would use up. The base and the derivative keep 60%.

The grade's phases, with the base's strap list and its own SRAM power (3.53 and 5.88 mW), gave the
figures in the table above. Its worst phases are the base's, as its strap list is the base's, and its drop
there is 1.14 times the base's on VDD and 1.17 times on VSS, close to its SRAM power's 1.18. The
grade holds 3% with 0.12 points to spare (0.9 mV), the least margin of the six levels: the base
came out at 2.45%, near the 2.5% that the plan asked of it for this reason. The stretches at the
south-east corner gave 1.04 to 2.00% on VDD and 1.18 to 2.39% on VSS. Its sources file feeds the
base's phases, the grade's own worst.
