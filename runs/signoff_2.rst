Scan chains by clock gate, and the base signed off again
========================================================

The base of signoff_1 carried 2,944 hold buffers (6.3% of its 47,001 logic cells), and hold at
FF kept only 8.4 ps. We traced every scan hop of that layout (launch flop, capture flop, the
clock net and clock gate above each, and the cells between them). Distance was not the cause:
10,440 of the 10,741 hops were under 5 um. The clock gate was.

.. list-table:: Scan hops of the signoff_1 layout
   :header-rows: 1

   * - Hop
     - Hops
     - Buffered
     - Hold cells
   * - same leaf net
     - 4,269
     - 44
     - 66
   * - same clock gate, other leaf
     - 380
     - 65
     - 81
   * - different clock gates
     - 6,092
     - 1,829
     - 2,471

The serpentine took flops in the order they lay, so a chain crossed from one gated branch to
another on most hops, and the tree balances gated branches only coarsely. The stitch now takes
the flops clock gate by clock gate, each gate's flops along the serpentine and the gates in the
serpentine order of their centres (flow/scan_stitch.tcl). Hops between gates fell from 6,092
to 654, and the hold cells on scan hops from 2,618 to 514. The flop-to-flop scan wire grew from
20 to 43 mm, which global routing took without overflow.

A second order, a nearest-neighbour walk over the gates (44 mm of scan wire at placement), was
tried as stitch_gate_walk. Its placement and tree came out differently, global routing left 4
overflowed gcell edges and 11.5 ps of setup, and the routing gate stopped it. The first order was
kept.

The layout of commit 08370e8 was then signed off whole (``signoff run
signoff/quartzsite_tpf.toml -j 8 --record``, folder build/signoff/base2), and runs/signoff.csv was
written again.

.. image:: signoff_2/final.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1 (dcfe21c)
     - signoff_2 (08370e8)
   * - Verdict
     - PASS (28 passed)
     - PASS (28 passed)
   * - Logic cells, routed
     - 47,001
     - 44,780
   * - Hold buffers (scripts/hold_cells.py)
     - 2,944, 177.3 um2
     - 661, 43.4 um2
   * - Cell area (um2)
     - 7,923.8
     - 7,745.9
   * - Setup slack, SS (ns)
     - +0.039
     - +0.058
   * - Hold slack, FF (ns)
     - +0.008
     - +0.012
   * - Power at the workload (mW)
     - 87.4
     - 86.9
   * - IR drop, worst rail
     - 2.05%
     - 2.05%
   * - core_clk skew SS / TT / FF (ps)
     - 35.2 / 28.1 / 25.1
     - 34.0 / 28.8 / 25.1

Report lines::

    PASS  slack        36 of 36 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 1866 s
            note: survivor 21 (all): rtl/tpf_regfile_128x64.sv:12: ... clk inverted at pin wclk of u_frontend.u_table_low.u_macro
    PASS  drc          3 of 3 items passed, 1930 s
    figures: synth_cells=40073 placed_cells=44780 cell_area_um2=7745.9 power_mw=86.862
             setup_slack_ns=0.058038 hold_slack_ns=0.011826 timed_endpoints=46696
    SIGNOFF PASS quartzsite_tpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

    chains: 16 passed, 0 failed           (scan shift, final netlist)
    core_clk skew SS: 34.0 ps over 10683 sinks, TT 28.8 ps, FF 25.1 ps, target 80 ps met
    SLVT share 0.08%, limit 32% met
    1094 passed, 0 failed                 (floorplan and scan targets)

The four-state reset check runs on the RTL and was not repeated for this layout change.

The logic now lies further from the planned 48,000 cells, so the specification gives the size
that the design has at FILTER_DEPTH 48: 44,780 logic cells as routed. Nothing was added to reach
a size. The other notes of signoff_1 still hold: SRAM timing, power and IR figures are estimates
on typical-only views, and DRC ran on 72 of the die's 360 windows.
