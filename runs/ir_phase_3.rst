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

The base's full plan (23 phases a rail) and the derivative's edge and stretch phases (18) ran on
the layouts of commit d772a01. When this record was written 16 of the base's runs and 15 of the
derivative's had ended; the others were still running and are not in it.

.. list-table:: Worst drop so far at TT, 2 um M9
   :header-rows: 1

   * - Family
     - VDD
     - VSS
   * - Base and its revisions
     - 2.23% at (38.291, 42.664)
     - **2.45%** at (16.291, 17.664), ``u_table_high``
   * - Compact derivative
     - 2.13% at (46.796, 37.399)
     - **2.31%** at (23.996, 12.601), ``u_table_high``

Both hold 3%, with less margin than the wide pairs. The sign-off files in ``signoff/`` feed these
phases (``make ir-sources``); the grade's file feeds the base's phases on the base's strap list,
which is the grade's. The grade, by the base's VSS figure and release 1.4's ratio at the assumed
phase (2.39 against 2.04%), would be near 2.9%, an estimate only.

The grade
---------

The grade's first layout on the new grid was built before the M6 straps over the register files
had their V5 vias, and its phase runs on that layout were stopped when that was found. Rebuilt with
the vias, its global route overflowed by one track twice, first vertically in the pin channel
between history banks 0 and 1 and then, with the channels held to 50%, horizontally at the west
edge of bank 0. A third attempt without the corridor failed at its pin stage, which takes the
corridor's window. The grade's layout therefore stands open, with no final layout on this grid
and no phase study. Its sources file feeds the base's worst phases, since its strap list is the
base's. By the base's figures and the ratio at the assumed phase in release 1.4 (2.39 against
2.04%), the grade would drop about 2.5% at these phases, an estimate only.
