Power grid: M7 landings, V6 spacing and the register files' supply
==================================================================

The first whole sign-off run on the routed layout failed drc on two rules and ir on VSS, all of
them in the power grid::

    fail rule/M7.W.2: 140 of 'Max. horizontal width of M7 : 640nm' at (118.78, 80.09) ...
    fail rule/V6.S.1-2-3: 8234 of 'Min. spacing between V6 : 45nm' at (122.33, 80.05) ...
    fail drop/VSS: 28.481 % (at most 3), 199 mV at u_frontend.u_table_low.u_macro (26.752, 128.88)

That run fed each rail at its M9 pin shapes. Fed at the bumps, the same layout dropped 5.5% on
VDD and 31.2% on VSS.

Cause
-----

M6 and M8 both run east to west, so pdngen joined them by one via stack over the whole overlap of
an M6 strap and the M8 strap above it. Between two M7 bands that overlap is 7.8 um long, so each
stack had an M7 landing 7.8 um wide, where the deck allows 640 nm. The landing also covered
nearly every M7 track across each strap row. Its V6 cuts were the rule's 0.288 um bars, placed
34 nm apart along the strap. The -cut_pitch of 0.078 um was smaller than the bar, so the
generator fell back to the table's default spacing.

The VSS drop was local. To keep the stacks out of the bands, M6 had been cut at each band while
the grid was built. Over u_table_low the band (24.6 to 28.7 um) covered both of the macro's VSS
M5 straps, or touched them, so neither got a via to M6. The register file's current then had to
run along the thin M5 straps to the rails beyond the macro. Its VDD straps lay just clear of the
band, so VDD passed.

Fix
---

- pdngen no longer joins M6 to M8. The grid script places its own stacks after pdngen, every
  1.024 um along each overlap and at least 0.2 um clear of a band. Each stack is a 0.288 um square
  M7 landing, four V6 bars 0.288 um wide and 48 nm apart, and a 4 by 4 V7 array at 0.078 um.
- With no stack left for pdngen to drop, M6 runs whole across the bands. Every M5 strap, over
  the macros too, now reaches M6.
- The macros get their own M5 straps at 2.16 um, twice the core's density. The register files
  now have 176 V4 vias on each rail, where they had 88.
- M8 and M9 carry no signals, so they now run at 6.144 um, half the M6 pitch. M8 is 1.8 um wide
  and 1 um apart, and the M6 pair is spread to 2.8 um between centres to stay under it.
- The first M9 pair starts at the core's west edge. pdngen trims M8 back to its last via from M9,
  and that had left the west register file (u_table_high) with 6 VSS stacks nearby, against 27
  at the other one.
- The grid script now also stops on an M7 landing over 640 nm or on a net without stacks. Both
  checks were seen to fail once, on a trial with a 0.672 um M6 strap and on one that excluded
  every stack.

The IR feed points come from scripts/ir_sources.py, written to signoff/power_sources.toml: each
rail's bumps on a 50 um array, VSS 25 um off VDD in both axes, and three points on every M9
strap under a 16 um pad.

Results
-------

Each column is sign-off with drc, ir, grid and macros on a layout built from synthesis in a
build folder of its own, fed at the bumps. pdn-1 has the stacks, the whole M6 and the macros' M5
straps. pdn-2 adds the denser and wider M8 and M9, and pdn-3 moves M9 to the west edge. pdn-2
and pdn-3 also include a later change to the constraints (input hold repair), so their timing
differs from pdn-1 for that reason too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - pdn-1
     - pdn-2
     - pdn-3
   * - drc M7.W.2 markers
     - 140
     - 0
     - 0
     - 0
   * - drc V6.S.1-2-3 markers
     - 8,234
     - 0
     - 0
     - 0
   * - IR drop VDD (%, mV)
     - 5.49, 38.4
     - 4.02, 28.2
     - 2.42, 17.0
     - 2.05, 14.3
   * - IR drop VSS (%, mV)
     - 31.24, 219
     - 5.49, 38.4
     - 3.13, 21.9
     - 1.69, 11.9
   * - grid, macros
     - pass
     - pass
     - pass
     - pass
   * - Grid vias through M7, in the bands
     - 912, 0
     - 6,096, 0
     - 6,096, 0
     - 6,288, 0
   * - Placement setup and hold WNS (ps)
     - +63.1, +20.9
     - +63.1, +20.9
     - +63.0, +0.9
     - +62.1, +0.9
   * - Routed setup WNS at SS, hold WNS at FF (ps)
     - +44.8, +8.1
     - +44.8, +8.1
     - +34.4, +10.5
     - +33.7, +8.9
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The Before column has the bump-fed drop from the first routed layout, and the timing of the main
build with the same constraints as pdn-1. The grid did not move placement or routing in pdn-1:
its signal nets came out identical to the main build's, since the new stacks lie within the
area of the old landings. The V6.M7.AUX.2 markers, a rule that stock blocks break and that is
not judged, fell from 8,782 to 0, because each V6 bar is now exactly as wide as its landing. The
M8.S.8 markers (also not judged) went from 11 to 0 once M8 was spaced 1 um apart.

On pdn-3 sign-off reports drc, ir, grid and macros as passed::

    PASS  drc          3 of 3 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 703 s
          note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 117 points of power.sources

The worst points are still the two register files, at 14.3 mV on VDD (u_table_low) and 11.9 mV on
VSS (u_table_high). The worst cells drop 11.5 mV on VDD and 4.8 mV on VSS. The sign-off
configuration takes the feed points by adding signoff/power_sources.toml to its include list.

Not checked here: sign-off's routing, slack and power checks on the new grid, and the drc windows
that the deck's sampling left out (72 of 360 in each run).
