Compact derivative, IR drop over the phases of the bump array
==============================================================

The IR analysis feeds each rail at the bumps that the integration notes assume: a 50 um array for
each rail with 16 um pads, VSS 25 um off VDD in x and in y, placed so that the die's centre lies
midway between a VDD and a VSS bump. At that phase the derivative's final layout (commit 2a0f380,
runs/compact_2.rst) drops 2.70% on VDD and 1.62% on VSS, with 12 pads of each rail over it. The
section's review pointed out that the chip may put the array at any phase over the block, and that
over the derivative's 137.7 um die only two rows of a rail fall for about a quarter of the phases
in y. We therefore measured the drop with both arrays moved.

Each run moved both arrays by (dx, dy) with ``scripts/ir_sources.py --shift`` and ran the sign-off
command's ir check alone (``signoff run ... --only ir``, a configuration in build/ir_phase that
differs from signoff/quartzsite_tpf_compact.toml only in its feed points), on the same final
layout and at the same SRAM power. The base's layout of release 1.3 ran at two phases the same way.
Positions are the centres of the VDD pads nearest the die's south-west corner, in die coordinates.

.. list-table:: VDD and VSS drop at TT against the 3% limit (21 mV), worst point in every run at the
   stream table (for the derivative u_frontend.u_table_high at (6.34, 19.10) um)
   :header-rows: 1

   * - Shift (um)
     - VDD pads, VSS pads
     - Nearest VDD column, row (um)
     - VDD drop
     - VSS drop
   * - 0, 0 (the assumed phase, sign-off run)
     - 12, 12
     - x 46.4, y 6.4
     - 2.70%
     - 1.62%
   * - 0, 10
     - 12, 8
     - x 46.4, y 16.4
     - 2.67%
     - 2.12%
   * - 0, 20
     - 12, 12
     - x 46.4, y 26.4
     - 2.78%
     - 1.62%
   * - 0, 30
     - 12, 12
     - x 46.4, y 36.4
     - **3.17%**
     - 1.44%
   * - 0, 35
     - 8, 12
     - x 46.4, y 41.4
     - **3.16%**
     - 1.52%
   * - 0, 40
     - 8, 12
     - x 46.4, y 46.4
     - **3.31%**
     - 1.48%
   * - 0, 45
     - 12, 12
     - x 46.4, y 1.4
     - 2.72%
     - 1.63%
   * - 10, 40
     - 10, 12
     - x 6.4, y 46.4
     - 2.49%
     - 1.77%
   * - 25, 40
     - 8, 12
     - x 21.4, y 46.4
     - 2.57%
     - 2.85%
   * - 40, 35
     - 8, 15
     - x 36.4, y 41.4
     - 2.89%
     - 1.41%
   * - 45, 40
     - 8, 15
     - x 41.4, y 46.4
     - **3.10%**
     - 1.26%
   * - Base, 40, -10
     - 12, 15
     - x 44.9, y 101.6 (stream table in the north-west corner)
     - **3.21%**
     - 1.66%
   * - Base, 40, -15
     - 12, 15
     - x 44.9, y 96.6
     - 2.51%
     - 1.62%

The count of pads matters less than where they stand against the stream table, whose two register
files draw 6 mW on 562 um2, three times the power density of a history bank. Every one of the four
derivative phases that missed 3% has its nearest VDD pad column 41 um or more from the die's west
edge and its lowest VDD row 36 um or more from the south edge, and every phase with a column
within 36.4 um of the west edge or a row within 26.4 um of the south edge held. The boundaries
between those values were not measured. If the failing corner of the phase plane reaches from
those measured points to the end of each pitch, it covers about 9 by 14 um of the 50 by 50 um
plane, some 5% of the phases. The base behaves the same way at its own corner: with no VDD pad near
its stream table in the north-west it drops 3.21%, so this is a property of the bump assumption
over a corner with the register files, not of the smaller outline alone.

Consequence: the derivative meets 3% at the assumed phase, which is the one its sign-off uses, and
at most phases. The integration notes state the placement that holds: a VDD bump centred within
36 um of the derivative's west edge or within 26 um of its south edge, near its south-west corner.
No change was made to the layout. The grid's M8 and M9 straps are already near their widest, and
moving the stream table away from the corner would only move the sensitive spot. This stands in the
README as an open item.
