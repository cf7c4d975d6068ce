First whole sign-off run
========================

This was the first run of ``signoff run signoff/quartzsite_tpf.toml`` on a routed layout, in
both modes (func and shift) at SS, TT and FF. The layout was route_1: the netlist of the 40-entry
filter, placed before the port buffers, with the back end of cts_1 and route_1. The RTL had moved
on since that netlist (48-entry filter, padded words inserted), so the rtl and gatesim checks were
expected to fail on it. Twenty-one checks passed, among them slack (36 of 36 items, setup
+35.9 ps, hold +4.3 ps), clocks, routing, lvs, equiv, grid and power.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - structure
     - 57 unread inputs
     - ahb_htrans[0], ahb_hwdata[31:16] and fb_data[47:8] are never read by design
     - listed under [[allow]] with their reasons
   * - crossings
     - 8,162 crossings unlisted
     - no [[crossing]] entries yet
     - reset, synchroniser and qualified entries for the register bridge; passes 7 of 7
   * - electrical
     - 8 ports meet logic unbuffered
     - the AHB inputs feed the bridge's next-state logic directly
     - buffer_ports on every input and output at placement
   * - ir
     - VSS 28.5% (199 mV) at u_frontend.u_table_low
     - the stream table's register file is poorly tied to VSS; the run also fed the grid at
       every M9 pin, since no bump feed points were given
     - power grid rework and bump feed points
   * - drc
     - M7.W.2 (140) and V6.S.1-2-3 (8,234)
     - the grid's M6 to M8 via stacks: wide M7 landings and V6 cuts too close
     - power grid rework
   * - gatesim
     - vectors and registers fail, resets fails from one random start
     - the old netlist lacks the padded-word insert; the resets run judged a request in core
       cycle 1, before the reset had acted
     - new netlist; bench judges outputs only once the reset has acted
   * - rtl
     - 5,289 registers differ
     - the layout is older than the RTL
     - new layout
   * - record
     - no row in runs/signoff.csv
     - first run
     - a later run records its figures

Report lines::

    FAIL  ir           1 of 2 items passed, 1508 s
            fail drop/VSS: 28.481 % (at most 3), 199 mV at u_frontend.u_table_low.u_macro (26.752, 128.88)
    FAIL  drc          3 of 5 items passed, 1750 s
            fail rule/M7.W.2: 140 of 'Max. horizontal width of M7 : 640nm' ...
            fail rule/V6.S.1-2-3: 8234 of 'Min. spacing between V6 : 45nm' ...
    PASS  slack        36 of 36 items passed, 435 s
    figures: ... die_area_um2=34795 core_area_um2=33159 cell_area_um2=7625.6 power_mw=87.011
             period_ns=1.176 setup_slack_ns=0.035897 hold_slack_ns=0.00429 timed_endpoints=45206

The run took 31 minutes at ``-j 8``. The DRC deck ran on 72 of the die's 360 windows, as the
command does for a die of this size, so markers outside those windows were not looked for.
