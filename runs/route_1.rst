Routing of the first full placement
===================================

This run routes the tree of cts_1: global route on M2 to M7 with the M7 bands of the fill buses
kept as obstructions, repair on the global routes' parasitics, fill with decaps and fillers,
detailed route, the final database and the GDS. The whole back end took about two minutes.

Layer adjustments
-----------------

With the platform's quarter of capacity held back on every layer, the global route of the
preceding placement ended with six gcell edges one track over on M6, all in the 1.08 um gap
between the east chain way and the first history bank, where the macros' obstruction of M1 to
M4 leaves M6 the only horizontal layer. M6 at 0.15 cleared it there. On this placement four edges
stayed over, on M3, M5 and M6 around the north-west corner of the history banks (x 138 to 162 um,
y 67 to 82 um), while no layer used more than a quarter of its capacity::

    M3              837318        182245           21.77%             0 /  1 /  2
    M5              836063        137159           16.41%             0 /  1 /  2
    [INFO GRT-9011] Tightest area (136.8, 77.5) (139.1, 79.8) um: 106% of what detailed routing can fill

The pin layers M2 to M4 keep the platform's quarter for pin access. M5 to M7 carry no cell pins,
and now keep 0.15, 0.1 and 0.1. A detailed route of the variant with four overflow edges ended
clean as well, so the overflow was no sign of real trouble.

.. list-table::
   :header-rows: 1

   * - Adjustments (M2 to M7)
     - Overflow edges
     - Tightest spot
     - Router violations
     - Setup WNS, SS, extracted (ps)
   * - 0.25 everywhere but M6 0.15
     - 4
     - 106%
     - 0
     - +31.7
   * - M3 and M5 0.2, M6 0.15
     - 2
     - 105%
     - not routed
     -
   * - M3 0.15, M5 0.2, M6 0.1
     - 0
     - 115%
     - 0
     - +31.5
   * - M5 0.15, M6 0.1, M7 0.1 (kept)
     - 0
     - 116%
     - 0
     - +31.0

Repair at global route
----------------------

Setup met its 5 ps margin on the global routes (+24.1 ps), so setup repair is skipped there. On a
scratch placement, a setup repair of a design that already met resized 4,491 cells for area, and
the hold repair behind it took 1,519 buffers. Hold repair with a 10 ps margin added 1,914 cells for
261 endpoints under the margin, since it also pads ends that meet the margin narrowly. A margin of
5 ps added as many.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Detailed route (extracted)
     - Sign-off
   * - Setup WNS, SS (ps)
     - +24.1
     - +31.0
     - +35.9
   * - Hold WNS, FF (ps)
     - +10.4
     - +6.8
     - +4.3
   * - Overflow edges
     - 0
     -
     -
   * - Router violations
     -
     - 0
     -
   * - Cells without fill and taps
     - 45,647
     - 45,647
     -
   * - Cell area (um2)
     - 7,625.6
     - 7,625.6
     -

Every row is filled, every supply pin is joined, and the GDS holds 3.3 million via shapes and the
328 port shapes on the pin datatype. Sign-off on this layout passes placement, macros, grid,
routing, LVS, slack (36 items, both modes and corners) and clocks (skew 26.6 ps, clock slew
33.9 ps). Two checks fail:

- electrical: eight input ports feed logic with no buffer between (ahb_hready, ahb_hsel,
  ahb_hsize[0], ahb_hsize[2], ahb_htrans[1] and three more), which the placement must buffer.
- drc, on two rules that stock blocks do not break, both in the power grid's via stacks from M6
  to M8 and none on signal wires::

      fail rule/M7.W.2: 140 of 'Max. horizontal width of M7 : 640nm' at (118.78, 80.09) ...
      fail rule/V6.S.1-2-3: 8234 of 'Min. spacing between V6 : 45nm' at (122.33, 80.05) ...

  The M7 markers are the stacks' M7 landings, 7.75 by 0.27 um between the reserved bands, and
  every V6 marker lies on an M6 strap (y modulo 12.288 um at 5.0 to 5.3 and 6.2 to 6.5 um).

Static IR drop
--------------

The IR feed points come from the project's script: each rail's bumps on a 50 um array, VSS half
a pitch off VDD in both axes, 15 pads of 16 um for each rail over the block, and three points on
every M9 strap under a pad (45 for VDD, 72 for VSS). Sign-off's power check passes at 87.0 mW,
and its IR check fails on both rails, worst at the same register file of the stream table. The
same check fed over all 19 M9 pin shapes of each rail shows that the VSS fault is local to the
grid around that macro and not the bumps' doing, since it hardly moves::

    bumps:     fail drop/VDD: 5.487 % (at most 3), 38.4 mV at u_frontend.u_table_low.u_macro (26.752, 129.264)
               fail drop/VSS: 31.239 % (at most 3), 219 mV at u_frontend.u_table_low.u_macro (26.752, 128.88)
    M9 pins:   pass drop/VDD: 2.7049 % (at most 3), 18.9 mV at u_frontend.u_table_low.u_macro (26.752, 129.264)
               fail drop/VSS: 28.481 % (at most 3), 199 mV at u_frontend.u_table_low.u_macro (26.752, 128.88)

The other register file drops 42 mV on VSS and every other macro 16 mV or less, and the cells in
the row under the failing macro's south-east corner (30.9, 111.2 um) drop 165 mV. Both register
files have 88 vias from their M4 supply stripes to the M5 straps on each rail.

Not checked: the ECO revision.
