Compact derivative, full layout and sign-off
============================================

The chosen arrangement of the floorplan study (runs/compact_1.rst: the chain ways beside the
history banks, the stream table in the south-west corner) went on to GDS with ``make compact``:
the base's clock tree, routing, fill and GDS stages with the derivative's settings, at four
threads, in build/compact, from the layout scripts of commit 3c71953 (compact/settings.tcl names
the arrangement). The whole sign-off run was ``signoff run signoff/quartzsite_tpf_compact.toml
--record -j 8`` (folder build/signoff/compact_rec, 15 min 3 s, largest process 7.0 GB), and the
project's own checks ran on the same final layout. No setting changed between the study and this
run, and no repair or ECO stage was needed.

Floorplan and placement
-----------------------

Synthesis of the patched RTL at 1.176 ns gave 40,572 cells with 10,767 flip-flops and 656 clock
gates, 6,575.6 um2 of standard cells before the scan swap (build/compact/synth/summary.txt). The
floorplan placed 809 taps and 3,478 end caps, and the grid has 5,258 vias on M7, none in a reserved
band and none with an M7 landing over 640 nm. The global placer, at its target density of 0.60,
found the movable cells at 48.1% of the area that it may fill before the scan stitch and 49.9%
after it (GPL-0019). Detailed placement ended at 64.4% utilization of the core.

Sign-off
--------

::

    SIGNOFF PASS quartzsite_tpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack   setup/func/SS   0.065055 ns, u_frontend.entry_idle[12][1]$_DFF_P_/QN to u_frontend.writeback_in_window$_DFF_P_/D
    PASS  slack   output_setup/func/SS   0.20115 ns, u_replay.u_port.pf_data[1]$_DFFE_PP_/QN to pf_data[1]
    PASS  clocks  port_skew/func/SS/core_clk   0.013787 ns (at most 0.0588); 0 of 170 port registers over
    PASS  ir      drop/VDD   2.6973 % (at most 3), 18.9 mV at u_frontend.u_table_high.u_macro (6.34, 19.104)
    PASS  ir      drop/VSS   1.6196 % (at most 3), 11.3 mV
    PASS  goals   7 of 7 items passed (die_area_um2 29981.1, core_aspect_ratio 1.6)
    PASS  drc     ran 258 rules; the deck ran on 62 of the die's 308 windows

The run wrote its 25 recorded figures to runs/signoff.csv (``record`` is not applicable on the run
that writes them); the record check compares them on every later run.

Timing by stage
---------------

.. list-table:: Setup at SS and hold at FF, the flow's own timing (stage summaries)
   :header-rows: 1

   * - Stage
     - Clocks, parasitics
     - Setup WNS
     - Hold WNS at FF
   * - Placement
     - ideal, placement estimate
     - +81.6 ps
     - -3.2 ps (repaired after the tree)
   * - Clock tree and repair (435 clock buffers, 315 hold cells)
     - propagated, placement estimate
     - +40.1 ps
     - +10.1 ps
   * - Global route and repair
     - propagated, global routes
     - +10.9 ps, no overflow
     - +10.1 ps
   * - Detailed route, final
     - propagated, extracted
     - +51.7 ps, no router violation
     - +9.8 ps
   * - Sign-off
     - propagated, sign-off extraction
     - +65.1 ps (shift +296.6 ps)
     - +10.1 ps (SS +39.1 ps)

.. list-table:: Final layout by path class, setup at SS on the flow's extraction (``make
   compact-path-classes``), none failing of 23,974 endpoints
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS
   * - SRAM outputs
     - 4,946
     - +141.6 ps
   * - Front end to the contexts' trigger match
     - 1,176
     - +130.6 ps
   * - Replay contexts' compares
     - 6,800
     - +82.7 ps
   * - Issue to the filter compare
     - 2,023
     - +113.9 ps
   * - Request port outputs
     - 51
     - +162.7 ps
   * - Event counters
     - 1,536
     - +85.7 ps
   * - All paths
     - 23,974
     - +51.7 ps

Own checks
----------

.. list-table:: The project's checks on the final layout
   :header-rows: 1

   * - Check
     - Result
   * - ``make compact-skew``: core_clk skew over every sink
     - 42.5 ps SS, 37.4 ps TT, 36.6 ps FF over 10,722 sinks (limit 80 ps); port registers at FF
       -6.2 to +12.1 ps from the mean (window 58.8 ps), 137 registers
   * - ``make compact-slvt-share``
     - 0.22% SLVT (100 cells), 9.5% LVT, 90.3% RVT of 46,314 cells
   * - ``make compact-check-floorplan``
     - 1,269 passed, 0 failed: core 213.408 x 133.380 um (1.6000), die 29,981.1 um2, utilization
       at the scan swap 62.8%, band 46.56 um, step 29.40 um sharing 46.56 and 48.30 um, 16 chains
   * - ``make compact-scan-shift``
     - 16 of 16 chains shifted through (15 of 711 or 712 flops, one of 88)
   * - ``make compact-four-state`` and ``make compact-chain-load`` on the patched RTL at 1.176 ns
     - pass and pass
   * - ``make compact-equiv``: final netlist against the RTL with both patches
     - exit 0, equivalent
   * - ``make compact-spare-list``
     - pass: 29 groups, 406 cells (0.88% of 46,314), none used, none in a halo or pin channel
   * - ``make views-compact``
     - every view written and read back

Against the base and the metal-only revision
--------------------------------------------

.. list-table:: Whole sign-off runs: base and metal-only revision on the layouts of release 1.2
   (build/signoff/base_rec and eco3_rec), the derivative on this layout
   :header-rows: 1

   * - Figure
     - Base
     - Metal-only revision
     - Compact derivative
   * - Die area
     - 34,795 um2
     - 34,795 um2
     - 29,981 um2 (-13.8%)
   * - Utilization (cells, taps and macros over the core)
     - 55.3%
     - 55.8%
     - 64.8%
   * - Placed cells, cell area
     - 45,477, 7,806 um2
     - 46,564, 7,953 um2
     - 46,314, 7,923 um2
   * - Signal wire M2 / M3 / M4 (mm)
     - 57.4 / 106.5 / 94.6
     - 60.0 / 110.2 / 97.8
     - 54.4 / 113.5 / 90.9
   * - Signal wire M5 / M6 / M7 (mm)
     - 77.6 / 80.2 / 25.5
     - 82.0 / 90.0 / 30.4
     - 81.9 / 84.5 / 27.6
   * - Signal wire, total, and vias
     - 441.8 mm, 524,112
     - 470.5 mm, 546,079
     - 452.7 mm, 535,421
   * - Setup SS, hold FF
     - +41.5, +11.9 ps
     - +38.8, +11.3 ps
     - +65.1, +10.1 ps
   * - core_clk latency and skew at SS
     - 226.7, 33.8 ps
     - 227.3, 34.8 ps
     - 230.1, 42.8 ps
   * - Power at the workload, TT (SRAMs)
     - 85.58 mW (77.66 mW)
     - 85.66 mW (77.66 mW)
     - 85.58 mW (77.65 mW)
   * - Leakage at TT, clock power
     - 1.561 mW, 3.23 mW
     - 1.562 mW, 3.25 mW
     - 1.562 mW, 3.21 mW
   * - IR drop VDD, VSS (bump pads over the block)
     - 2.04%, (15 a rail)
     - 2.04%
     - 2.70%, 1.62% (12 a rail)

The smaller outline cost nothing in timing or power: the function is the metal-only revision's, and
its power and leakage are within 0.1% of it, since the SRAMs take 91% of the power and the logic
kept its cells. Its wire is 2.5% longer than the base's and 3.8% shorter than the metal-only
revision's, whose request nets run about 240 um to the south-west pins. It saved 4,814 um2 a block,
0.462 mm2 on the chip's 96 copies. It cost IR margin: with 12 pads of each rail over the die instead
of 15, the drop on VDD rose from 2.04% to 2.70% of the 0.7 V supply at TT (18.9 mV of 21 mV), its
worst point at the stream table in the south-west corner, which the nearest pads of the assumed
bump array leave farthest. The plan's review had estimated 2.55%. Skew rose from 34 to 43 ps at SS,
and the core_clk latency by 3 ps; both stay far inside their limits.

The placed density: the cells with scan take 44% of the free core (specification, section Compact
derivative), and global placement ran at its target density of 0.60 as in the base.

Weaknesses and what was not checked
-----------------------------------

* The registers in the six pin channels lie up to 84.6 um from a spare flop and 82.0 um from a
  group's gates (569 registers; u_replay.u_arbiter.issue_line[19], at the south end of the channel
  between history banks 2 and 3), against 38.8 um in the base. The channels take no spare, and the
  history banks' channels run 84 um from the south edge to their only open end, where the nearest
  groups stand. Outside the channels every register lies within 18.5 um of a spare flop.
* 406 spare cells are 0.88% of the cells, against 1.20% in the base, because 11 of the 40 grid
  points lie over macros and their channels.
* The IR figures rest on the SRAMs' assumed power and on the assumed bump array (integration notes),
  and every timing and power figure through an SRAM is an estimate, since the macros have
  typical-only abstract views. DRC ran on 62 of the die's 308 windows, as the sign-off command does
  at this size.
