Compact derivative, floorplan study: three macro arrangements at global route
=============================================================================

The derivative's outline is fixed at 494 rows of 3,952 sites (core 213.408 x 133.380 um, die
29,981 um2), so the floorplan study could only move the macros, the pin ranges and the pin
channels. We took three arrangements through synthesis, floorplan, grid, scan swap, placement with
the scan stitch and the spare groups, the clock tree and global route with repair, all with the
flow's constraints (compact/constraints/flow.sdc: clock gates, 5% OCV, 35 ps of setup uncertainty,
scan_en free), on the one netlist of the patched RTL at 1.176 ns (40,572 cells, 6,575.6 um2 before
the scan swap). Each ran at four threads from the layout scripts of commit 3c71953, with
``make compact-study-NAME`` and the settings file compact/study/NAME.tcl, in
build/compact_study/NAME. Two reruns of the first arrangement gave the same figures to the last
digit.

* chain_under_index: the plan's first arrangement. The four index ways form the north row from the
  west edge, the stream table and the chain ways stand in the south-west, and the history banks at
  the east end of the south row. The step between the index ways and the history banks is free
  over the full height, 29.40 um wide.
* chain_by_history: the stream table alone in the south-west corner, and the chain ways at the west
  end of the history banks, as in the base. The step is 29.40 um wide and free from 43.08 um up,
  over the chain ways.
* narrow_channels: pin channels of 8.5 um, the base's north row (stream table and index ways), the
  chain ways in the south-west corner. The step is 16.87 um wide and free over the full height.

Every one passed the floorplan script's own limits (band of at least 45 um, step of at least
16 um, overlap of the step with each band of at least 45 um) and the floorplan and scan check
(``make compact-study-check-NAME``: 1,269, 1,269 and 1,271 passed, none failed).

Results
-------

.. list-table:: Global route with repair (global_route_summary.txt, the router's final congestion
   report, and ``make guide-lengths`` for the length of the route guides on each layer)
   :header-rows: 1

   * - Figure
     - chain_under_index
     - chain_by_history
     - narrow_channels
     - Base (build/layout)
   * - Overflow, tracks (gcell edges)
     - 20 (14): M2 8, M4 6, M6 6
     - 0
     - 1 (1): M6
     - 0
   * - Share of the die over 100% of what detailed routing can fill
     - 4.3%
     - 0.7%
     - 3.3%
     -
   * - Tightest area (um)
     - (125.4, 35.3), over history bank 0
     - (159.6, 5.7), history pair channel
     - (143.6, 49.0), history pair channel
     -
   * - Wire length, the router's total
     - 600.8 mm
     - 556.8 mm
     - 571.1 mm
     - 544.8 mm
   * - Guides M2 / M3 / M4 (mm)
     - 44.3 / 108.4 / 98.7
     - 39.9 / 108.7 / 89.4
     - 43.2 / 105.8 / 95.0
     - 40.0 / 102.9 / 91.5
   * - Guides M5 / M6 / M7 (mm)
     - 75.2 / 117.9 / 39.8
     - 74.5 / 94.5 / 38.9
     - 65.7 / 116.0 / 30.8
     - 70.7 / 95.2 / 34.8
   * - Use of M4 / M6 capacity
     - 35.7% / 31.1%
     - 31.9% / 25.0%
     - 33.8% / 30.7%
     - 26.0% / 21.7%
   * - Setup WNS at SS before and after repair
     - -44.6 / +49.8 ps
     - +10.9 / +10.9 ps
     - +21.0 / +21.0 ps
     -
   * - Hold WNS at FF after repair
     - +10.1 ps
     - +10.1 ps
     - +10.4 ps
     -
   * - Failing endpoints, setup SS and hold FF
     - 0 and 0
     - 0 and 0
     - 0 and 0
     -

.. list-table:: Setup at SS by path class on the global-routed database, the sign-off mode file of
   the floorplan revision, propagated clocks, placement parasitics (``make path-classes
   CLASS_STAGE=5_1_global``); WNS in ps, none failing, of 23,974 endpoints
   :header-rows: 1

   * - Class (endpoints)
     - chain_under_index
     - chain_by_history
     - narrow_channels
   * - SRAM outputs (4,946)
     - +78.9
     - +99.8
     - +106.0
   * - Front end to the trigger match (about 1,180)
     - +56.4
     - +92.8
     - +76.9
   * - Contexts' compares (6,800)
     - +56.4
     - +59.0
     - +76.9
   * - Issue to the filter compare (about 2,020)
     - +50.1
     - +75.1
     - +112.8
   * - Request outputs (51)
     - +141.9
     - +141.1
     - +185.3
   * - Event counters (1,536)
     - +66.4
     - +87.6
     - +52.9
   * - All paths
     - +49.7
     - +37.8
     - +47.0

The guide lengths run from gcell centre to gcell centre and leave out pin access, so they sum to
less than the router's own total (445.8 of 556.8 mm for chain_by_history), but they compare the
layers between arrangements. The worst path of chain_by_history by the mode file (+37.8 ps) is a
register read from the bridge's address into the event counters under their set_max_delay bound,
which the classes leave out.

Pictures of the placed arrangements (scripts/layout_summary.py on each 3_place.def):
runs/pictures/compact_study_chain_under_index.png, compact_study_chain_by_history.png and
compact_study_narrow_channels.png.

Cause
-----

With the chain ways under the index ways, the chain loop (chain read, next-stream selection, next
chain address) runs from the chain ways at x 30 to 75 um to the replay engine over the history
banks, 50 to 100 um east. Its nets and the contexts' traffic meet at the history banks' west end,
and the route there overflows on M2, M4 and M6, the layers that reach the banks' M4 pins in the
first pair's channel. The wire grows by 44 mm over chain_by_history, most of it on M6 (+23 mm) and
M4 (+9 mm). Its setup was -44.6 ps on the global routes before repair and +49.8 ps after.

With narrow channels the history banks' channel is 8.5 um, and its one overflowing M6 edge is
there (146.5, 15.4). The stream table in the north row leaves a 16.9 um step, and the chain ways in
the south-west corner are farther still from the replay engine, so M6 carries 116 mm, as in the
first arrangement.

With the chain ways beside the history banks, as in the base, the chain loop stays within the
south-east, and the band between the stream table and the chain ways runs from the south edge to
the index ways. M4 and M6 carry about what the base's do (89.4 and 94.5 against 91.5 and 95.2 mm),
on 14% less area, and the route has no overflow. Its setup slack at global route is the smallest of
the three (+10.9 ps by the flow's estimate), but it is met with no failing endpoint, and its
classes all keep +59 ps or more by the sign-off mode file.

Decision
--------

The derivative takes chain_by_history (compact/settings.tcl), because it is the only arrangement
without overflow, has the least wire and meets setup and hold. Its step over the chain ways is not
the full-height column that the plan's review asked for, but it is 29.4 um wide and spans the whole
height of both bands (46.56 and 48.30 um), which the review's failing case (4.6 um of overlap) did
not. The full layout went on from it (runs/compact_2.rst). Nothing was swept: each arrangement was
tried once at the settings given above.
