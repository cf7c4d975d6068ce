ECO round 1: request port to the south edge
===========================================

The floorplan revision moves pf_valid, pf_data and pf_credit (52 pins) from the east edge to the
south edge, just west of the chain ways, and tightens the request outputs from 470 to 647 ps of
output delay. The rounds run on the base's routed database (``make eco``). The pin stage
(eco/pins.tcl) puts the 52 pins on M5 in bit order at the base's pin pitch of 0.096 um, over
84.0 to 89.7 um of the die's x, skipping the tracks under the M5 supply straps. That is the foot
of the corridor that the base placement kept free. Round 1 (eco/round_1.tcl) then buffers and
sizes the request and credit nets alone, legalizes only the new and resized cells, refills the
rows and routes the changed nets again.

.. image:: eco_1/final.png

The picture is drawn from build/eco/6_final.def as the base's is (flow/layout_image.tcl). The
52 request pins stand at the south edge west of the macro row, and the east edge holds none.

Round 0 is the base's own routed layout timed with the revision's constraints, so that each port
can be compared with where it stood before the move. Both rows come from the rounds' reports
(build/eco/reports/round_N_timing.txt and round_N_ports.txt), with our extraction of the routed
wires at SS and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Round 0 (base, east pins)
     - Round 1
   * - Setup, SS
     - 0 of 23,952 failing, WNS +47.7 ps
     - 0 of 23,952 failing, WNS +48.5 ps
   * - Hold, SS
     - 0 of 23,310 failing, WNS +34.3 ps
     - 0 of 23,310 failing, WNS +34.3 ps
   * - Setup, FF
     - 0 of 23,952 failing, WNS +324.3 ps
     - 0 of 23,952 failing, WNS +287.4 ps
   * - Hold, FF
     - 0 of 23,310 failing, WNS +12.0 ps
     - 0 of 23,310 failing, WNS +12.0 ps
   * - Worst request output, setup SS
     - +147.0 ps
     - +125.4 ps (pf_data[37])
   * - pf_credit, setup SS
     - +297.7 ps
     - +171.2 ps
   * - Router violations, overflow edges
     - 0, 0
     - 0, 0

Against the base, setup regressed at 51 port endpoints (pf_valid, pf_data[0] to [3], [5] to [49]
and pf_credit, by up to 163 ps) and improved only at pf_data[4]. Hold improved at all 52, since
every path is now longer. The design's worst paths are elsewhere and did not move. The worst
request output after the round::

    u_replay.u_port.pf_data[37]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   93.4  349.8 v
    _41127_/Y (INVx1_ASAP7_75t_R)                                   23.1  372.9 ^
    output4736/Y (BUFx3_ASAP7_75t_SL)                               25.7  398.5 ^
    rebuffer6818/Y (BUFx3_ASAP7_75t_R)                              63.6  462.1 ^
    load_slew6793/Y (BUFx5_ASAP7_75t_R)                             91.8  554.0 ^
    pf_data[37] (out)                                               38.3  592.3 ^
    output external delay                                         -647.0  717.7
                                                                         125.4   slack (MET)

Repair ran on placement parasitics, because the moved pins have no wires yet. repair_design
found 52 slew violations on the long nets and added 29 buffers and resized 51 cells. With a
40 ps margin, repair_timing then saw 6 request endpoints short and added 69 more buffers. The
routed wires came out far better than that estimate, so some of those buffers were not needed.
The round added 98 instances and resized 76, and 10 of the resized ones moved. That is 174 of
the base's 44,792 instances, macros included (0.39%, by make eco-count), against the
specification's 3%.

Sign-off of the round's layout, ``--only frozen,placement,slack,electrical,clocks,goals`` in
build/signoff/eco_quick1: frozen, placement, electrical, slack and clocks passed, with setup
slack +57.9 ps, hold slack +11.8 ps, clock skew 33.5 ps and changed_cells_pct 0.41 (cells_added
98, cells_resized 76, cells_moved 10, cells_removed 0). Goals failed there only because the
bench figures were not run. The skew script (make eco-skew) read 34.1 ps at SS, 28.9 at TT and
25.3 at FF over 10,683 sinks, and the equivalence checker proved build/eco/6_final.v equal to
the RTL (make eco-equiv).

The whole sign-off run on this layout (build/signoff/eco_1, 31 minutes at -j 6) passed 29
checks, among them equiv, rtl, frozen, slack, clocks, drc, lvs, ir and goals, and failed only
record::

    PASS  frozen       7 of 7 items passed, 348 s
            note: pins: frozen.except allows 52 changes
    PASS  slack        36 of 36 items passed, 469 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for quartzsite_tpf_eco: run once with --record, and commit it
    SIGNOFF FAIL quartzsite_tpf_eco (not signed off): 29 passed; failed: record

Its figures: setup slack +57.9 ps (func, SS), hold slack +11.8 ps (FF), shift setup +269.8 ps,
clock skew 33.5 ps, port skew 11.3 ps, IR drop 2.05%, no DRC or router marker, and
changed_cells_pct 0.41. The revision had no row in runs/signoff.csv yet, so the same layout
was run again whole with --record (build/signoff/eco_2, 30 minutes), which wrote its 17 rows::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A third whole run at the release bars (build/signoff/eco_3, --release, 37 minutes) compared the
figures with those rows and gave ``SIGNOFF PASS quartzsite_tpf_eco: 30 passed``.

Not checked in the round itself: the shift mode and the TT corner, which only sign-off times.
The buffers that repair_timing added against the placement estimate were not taken out again.
