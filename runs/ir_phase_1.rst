IR drop over the bump phases: release 1.4's layouts
===================================================

The chip's bump array meets each of the 96 copies at whatever phase the core tile pitch leaves, so
the static drop must hold 3% per rail at every phase. Release 1.4 was signed off at one assumed
phase. These runs measure its layouts (commit c77ff4c, the DEFs of runs/release_5.rst) over the
phases of both arrays, with the corrected feed rule: a pad feeds every M9 strap of its rail that it
overlaps, also where its centre lies off the die, and each rail's array has its own shift.

Every figure is one run of the sign-off command's ir check alone (``make ir-phases``, which calls
``scripts/ir_phases.py``; one --out folder for each run), at TT with the workload's power and each
SRAM at its specification's power. The phases are (dx, dy) in um from the place where the die's
centre lies midway between a VDD and a VSS bump, and repeat every 50 um. The runs of the plane and
the edge phases counted any overlap as feeding; the stretch runs and the fine step on the base
count an overlap of 0.11 um or more in each axis, which changes only phases within 0.11 um of an
edge phase (the derivative's edge run at (47.046, 37.851), 1.68%, sits on such a sliver).

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Family
     - Phases measured, each rail
   * - Base (its three revisions share its grid and floorplan)
     - the plane in steps of 12.5 um (16), 15 edge phases: both sides of the north-west corner's
       column and row edges and their pairs, the column edge with each coarse dy and the row edge
       with each coarse dx, and both pads gone at each other corner; a fine step of 0.5 um around
       the worst of each rail (4). The stretch phases of ``scripts/ir_phases.py`` (one in every
       stretch of dx behind an edge phase) were started on this layout but failed when the build
       disk filled, and were not run again.
   * - 1 GHz grade
     - not measured: its runs failed when the build disk filled, and were not run again. The
       grade has the base's grid and floorplan with 18% more SRAM power, so its worst phases are
       expected where the base's are, at about 1.17 times the base's drop (2.39% against 2.04% at
       the assumed phase).
   * - Compact derivative
     - the plane in steps of 12.5 um (16) and the 15 edge phases at its south-west corner; its
       stretch runs failed as the base's did

Phases between these points were not measured.

Worst phases
------------

.. list-table:: Worst measured drop at TT against the 3% limit (21 mV), all at ``u_table_high``
   :header-rows: 1

   * - Family
     - VDD
     - VSS
     - At the assumed phase (0, 0)
   * - Base
     - **3.25%** (22.8 mV) at (37.0 to 37.5, 42.514)
     - **3.47%** (24.3 mV) at (15.0, 17.514)
     - 2.04%, 1.69%
   * - 1 GHz grade
     - not measured
     - not measured
     - 2.39%, 1.98% (runs/signoff_4.rst)
   * - Compact derivative
     - **3.52%** (24.6 mV) at (46.946, 37.5)
     - **3.22%** (22.5 mV) at (24.546, 12.751)
     - 1.56%, 1.62%

At the assumed phase the new feed rule gives the base 2.04% and 1.69%, as before, since no pad
reaches off its die there, and the derivative 1.56% and 1.62% instead of 2.70% and 1.62%, because
three more pads of each rail reach its die partly. Over the plane alone the base ranges from 1.54
to 2.98% on VDD and 1.24 to 2.71% on VSS, and the derivative from 1.37 to 3.07% and 1.33 to 2.55%.
Every worst point is the stream table's register file in the die's corner (``u_table_high``). The
worst phases lie just past the edge where the last column or row of pads near that corner stops
overlapping the outermost strap: for the base's VDD the column leaves the first strap at dx 38.441
um and the row the straps' north ends at dy 42.514 um, and the nearest VDD pads then stand about 42
um from the corner in both axes.

Where the drop lies
-------------------

Each layer below M9 was fed in turn at every strap, every 1 um (``make ir-phases IR_IDEAL=...``),
which takes out the layers above it; the drop to the register file that remains is that of the
layers below. For the base's ``u_table_high``, whose drop on VDD is 22.8 mV at its worst phase:

.. list-table::
   :header-rows: 1

   * - Fed at every strap of
     - VDD drop at u_table_high
     - VSS drop at u_table_high
   * - M8
     - 5.15 mV
     - 5.26 mV
   * - M6
     - 4.27 mV
     - 4.36 mV
   * - M5
     - 1.21 mV
     - 1.25 mV

So of the 22.8 mV on VDD 17.6 mV (77%) lies in M9, V8 and M8, which spread the current of pads 42 um
or more away to the corner, 0.9 mV (4%) in the M7 stacks and M6, 3.1 mV (13%) in V5 and the 0.12 um
M5 straps over the macro, and 1.2 mV (5%) in V4 and the macro's own M4 stripes. VSS divides alike
(18.6, 0.9, 3.1 and 1.3 mV of 23.9 mV). On the derivative M9 was also fed at every strap: of
its 24.6 mV on VDD at ``u_table_high``, 18.9 mV (77%) lies in M9 alone, 0.4 mV in V8 and M8, 0.9 mV
in the stacks and M6, 3.2 mV in V5 and M5 and 1.2 mV in V4 and M4 (ideal feeds at 5.68, 5.32, 4.44
and 1.21 mV). The spreading is therefore mostly along the M9 straps, whose 1.6 um width at a
6.144 um pitch gives 1.54 ohm per square for each rail.

Consequence
-----------

The base and the derivative miss 3% at their worst phases, by up to 0.52 points, and the spreading in M9 and M8
carries most of the drop. The grid was changed there first, and over the register files second
(runs/ir_phase_2.rst).
