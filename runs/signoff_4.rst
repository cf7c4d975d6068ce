The 1 GHz grade signed off
==========================

The grade's layout of commit a260c1b (runs/1ghz_1.rst, build/1ghz) was signed off whole with
``signoff run signoff/quartzsite_tpf_1ghz.toml --record -j 8`` (folder build/signoff/1ghz_rec),
which wrote its 24 figures to runs/signoff.csv. The bench list had 12 runs by then: an earlier
run with 17 failed the design check's bar of 12 runs in CI, and the grade now adds three runs off
the clock ties to the nine (doc/design_review.rst, review of the 1 GHz speed grade, finding 1).
A first whole run without --record, on the nine runs, had passed every check but ``record``.

Verdict::

    SIGNOFF PASS quartzsite_tpf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's notes that bear on the result: the SRAM paths, power and IR drop are estimates, because
the macros have typical-only views; the DRC deck ran on 72 of the die's 360 windows; the SRAMs
are black boxes in DRC and LVS; and one set of RC rules serves the slow and the fast corner.

.. list-table:: Sign-off figures (report.json), beside the base of release 1.2 (runs/signoff_3.rst)
   :header-rows: 1

   * - Figure
     - 1 GHz grade
     - Base, 850 MHz
   * - Setup, func, SS
     - +31.4 ps at 1.000 ns
     - +41.5 ps at 1.176 ns
   * - Hold, func, FF
     - +11.4 ps
     - +11.9 ps
   * - Port registers from the mean ``core_clk`` arrival, SS (171 registers)
     - 13.3 ps (window 50 ps)
     - 
   * - Clock pin slew at TT
     - 34.5 ps (limit 60)
     - 
   * - IR drop, VDD / VSS
     - 2.39 / 1.98% (SRAMs at 3.53 and 5.88 mW)
     - 2.04 / 1.69% (3 and 5 mW)
   * - Power at the workload, TT
     - 100.37 mW
     - 85.58 mW
   * - of it SRAMs, leakage
     - 91.07 mW, 1.566 mW
     - 77.66 mW, 1.561 mW
   * - Synthesized cells, cell area
     - 41,003, 8,010 um2
     - 40,073, 7,806 um2
   * - Timed endpoints, exceptions
     - 46,738, 10
     - 46,696, 10
   * - Bench: train and prefetch rates, first prefetch, trigger-line requests
     - 1.0, 1.0, 7 cycles, 0
     - 1.0, 1.0, 7 cycles, 3
   * - DRC beyond a stock block, LVS
     - none, clean
     - none, clean

The power rises by 14.8 mW, of which 13.4 mW is the SRAMs' (their figures scale with the clock),
and the leakage by 0.3% at TT, since 0.63% of the cells are SLVT.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk skew at FF, every sink (``make 1ghz-skew``)
     - 20.5 ps over 10,732 sinks; 137 port registers within -4.9 to +2.8 ps of the mean
   * - SLVT share (``make 1ghz-slvt-share``)
     - 0.63% (297 of 46,939)
   * - Floorplan and scan targets (``make 1ghz-check-floorplan``)
     - 1,225 of 1,225
   * - Scan shift through every chain (``make 1ghz-scan-shift``)
     - 16 of 16
   * - Four-state check on the patched RTL at 1.000 ns (``make 1ghz-four-state``)
     - pass
   * - Chain table load on the patched RTL at 1.000 ns (``make 1ghz-chain-load``)
     - 9 of 9 runs
   * - Equivalence with the RTL with both patches (``make 1ghz-equiv``)
     - EQUIVALENT, exit 0
   * - Core reset against an acknowledged access (``make 1ghz-bridge-reset``)
     - 80 of 80 runs; ERROR at 10 of 20 phases at 1.000 ns, 2 of 20 at 1.176 ns
   * - Spare list (``make 1ghz-spare-list``)
     - 546 spares, none used
   * - Views (``make views-1ghz``)
     - every view read back; clock to output falls from SS to TT to FF
