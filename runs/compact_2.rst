Compact derivative, full layout and sign-off
============================================

The chosen arrangement of the floorplan study (runs/compact_1.rst: the chain ways beside the
history banks, the stream table in the south-west corner) went on to GDS with ``make compact``:
the base's clock tree, routing, fill and GDS stages with the derivative's settings, at four
threads, in build/compact. It was laid out twice. The first layout (scripts of commit 3c71953)
passed sign-off, but its spare groups left the registers in the pin channels up to 84.6 um from a
spare flop, which the section's review reported. The second (commit 2a0f380) also places groups
inside the channels and is the derivative's layout; every figure below is from it unless the
first is named. Each was signed off by a whole run, ``signoff run
signoff/quartzsite_tpf_compact.toml --record -j 8`` (folder build/signoff/compact_rec, 14 to
15 min, largest process 7.0 GB), and the project's own checks ran on the same final layouts. No
timing repair or ECO stage of the derivative's own was needed.

Floorplan and placement
-----------------------

Synthesis of the patched RTL at 1.176 ns gave 40,572 cells with 10,767 flip-flops and 656 clock
gates, 6,575.6 um2 of standard cells before the scan swap (build/compact/synth/summary.txt). The
floorplan placed 809 taps and 3,478 end caps, and the grid has 5,258 vias on M7, none in a reserved
band and none with an M7 landing over 640 nm. The global placer, at its target density of 0.60,
found the movable cells at 48.1% of the area that it may fill before the scan stitch and 49.9%
after it (GPL-0019). Detailed placement ended at 64.5% utilization of the core (64.3% in the
placement summary, which counts the cells and taps alone).

Spare groups
------------

On the first layout 29 groups stood on the grid (406 cells, 0.88% of the cells). Every register
outside the six pin channels lay within 18.5 um of a spare flop, but the 569 registers in the
channels lay up to 84.6 um from one (u_replay.u_arbiter.issue_line[19], at the foot of the channel
between history banks 2 and 3), because those channels run 84 um from the south edge to their only
open end and no grid point there finds a free run. The second layout sets
``spare_channel_groups`` in compact/settings.tcl: points on each channel's centre line, a grid
pitch apart, that no group reaches take a group in the nearest channel row.

.. list-table:: Spare list (``make compact-spare-list``)
   :header-rows: 1

   * - Figure
     - First layout
     - Final layout
   * - Groups (in the channels)
     - 29 (0)
     - 36 (7)
   * - Cells, share of the logic cells
     - 406, 0.88%
     - 504, 1.07%
   * - Farthest register outside the channels from a spare flop
     - 18.5 um
     - 18.5 um
   * - Farthest register inside the channels from a spare flop, from a group's gates
     - 84.6 um, 82.0 um
     - 23.7 um, 24.2 um
   * - Setup at SS and hold at FF at sign-off
     - +65.1 ps, +10.1 ps
     - +81.3 ps, +9.0 ps

Shown to fail: the spare list run on the final layout without ``--channel-groups`` fails on each
of the 98 channel spares ("lies in a pin channel").

Sign-off
--------

::

    SIGNOFF PASS quartzsite_tpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack   setup/func/SS   0.081287 ns, u_frontend.quiet_limit[1]$_DFF_P_/QN to u_frontend.quiet_count[3]$_SDFF_PP0_/D
    PASS  slack   output_setup/func/SS   0.2033 ns, u_replay.u_port.pf_data[2]$_DFFE_PP_/QN to pf_data[2]
    PASS  slack   hold/func/FF   0.008989 ns, u_chain.u_updater.ram_pred[10]$_DFFE_PP_/QN to u_chain.g_way[0].u_ram.u_macro/wd_in[59]
    PASS  clocks  port_skew/func/SS/core_clk   0.017696 ns (at most 0.0588); 0 of 170 port registers over
    PASS  ir      drop/VDD   2.6963 % (at most 3), 18.9 mV at u_frontend.u_table_high.u_macro (6.34, 19.104)
    PASS  ir      drop/VSS   1.6191 % (at most 3), 11.3 mV
    PASS  goals   7 of 7 items passed (die_area_um2 29981.1, core_aspect_ratio 1.6)

Both runs wrote their recorded figures to runs/signoff.csv (``record`` is not applicable on the run
that writes them; the second run's figures stand); the record check compares them on every later
run.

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
     - +70.5 ps
     - -3.3 ps (repaired after the tree)
   * - Clock tree and repair (433 clock buffers, 332 hold cells)
     - propagated, placement estimate
     - +46.7 ps
     - +10.1 ps
   * - Global route and repair
     - propagated, global routes
     - +35.3 ps, no overflow
     - +12.2 ps
   * - Detailed route, final
     - propagated, extracted
     - +64.0 ps, no router violation
     - +10.9 ps
   * - Sign-off
     - propagated, sign-off extraction
     - +81.3 ps
     - +9.0 ps (SS +37.2 ps)

.. list-table:: Port paths at SS by sign-off's timing (build/signoff/compact_rec/timing/func/SS/sta.tsv)
   :header-rows: 1

   * - Ports
     - Budget
     - Worst slack
   * - Training inputs
     - 0.612 ns
     - +151.9 ps (``train_data[4]`` to ``u_frontend.record_hash[2]``)
   * - Feedback inputs, ``pf_credit``
     - 0.530 ns
     - +327.8 ps, +329.1 ps
   * - Request outputs
     - 0.647 ns
     - +203.3 ps (``pf_data[2]``)
   * - ``train_ready``
     - 0.470 ns
     - +372.0 ps

Placement puts the port registers where the logic takes them: 11 of the 51 request registers
stand more than 40 um from their pins (the farthest, ``pf_data[2]``, 86.6 um), and the PC hash's
training registers stand at x 169 to 183 um, about 210 um from their pins on the west edge. Every
budget holds with 150 ps or more.

.. list-table:: Final layout by path class, setup at SS on the flow's extraction (``make
   compact-path-classes``), none failing of 23,974 endpoints
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS
   * - SRAM outputs
     - 4,946
     - +142.1 ps
   * - Front end to the contexts' trigger match
     - 1,176
     - +143.7 ps
   * - Replay contexts' compares
     - 6,800
     - +64.0 ps
   * - Issue to the filter compare
     - 2,023
     - +147.0 ps
   * - Request port outputs
     - 51
     - +160.9 ps
   * - Event counters
     - 1,536
     - +85.7 ps
   * - All paths
     - 23,974
     - +64.0 ps

Own checks
----------

.. list-table:: The project's checks on the final layout
   :header-rows: 1

   * - Check
     - Result
   * - ``make compact-skew``: core_clk skew over every sink
     - 40.0 ps SS, 33.8 ps TT, 30.3 ps FF over 10,729 sinks (limit 80 ps); port registers at FF
       -9.6 to +11.8 ps from the mean (window 58.8 ps), 137 registers
   * - ``make compact-slvt-share``
     - 0.14% SLVT (68 cells), 10.3% LVT, 89.5% RVT of 47,105 cells
   * - ``make compact-check-floorplan``
     - 1,283 passed, 0 failed: core 213.408 x 133.380 um (1.6000), die 29,981.1 um2, utilization
       at the scan swap 62.8%, band 46.56 um, step 29.40 um sharing 46.56 and 48.30 um, 16 chains
   * - ``make compact-scan-shift``
     - 16 of 16 chains shifted through (15 of 711 or 712 flops, one of 88)
   * - ``make compact-four-state`` and ``make compact-chain-load`` on the patched RTL at 1.176 ns
     - pass and pass
   * - ``make compact-equiv``: final netlist against the RTL with both patches
     - exit 0, equivalent
   * - ``make compact-spare-list``
     - pass: 36 groups, 504 cells, none used, none in a halo, the 98 in the channels all of the
       channel groups

Against the base and the metal-only revision
--------------------------------------------

.. list-table:: Whole sign-off runs: base and metal-only revision on the layouts of release 1.2
   (build/signoff/base_rec and eco3_rec), the derivative on its final layout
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
     - 65.1%
   * - Placed cells, cell area
     - 45,477, 7,806 um2
     - 46,564, 7,953 um2
     - 47,105, 8,019 um2
   * - Signal wire M2 / M3 / M4 (mm)
     - 57.4 / 106.5 / 94.6
     - 60.0 / 110.2 / 97.8
     - 54.0 / 115.4 / 94.8
   * - Signal wire M5 / M6 / M7 (mm)
     - 77.6 / 80.2 / 25.5
     - 82.0 / 90.0 / 30.4
     - 84.1 / 86.0 / 28.7
   * - Signal wire, total, and vias
     - 441.8 mm, 524,112
     - 470.5 mm, 546,079
     - 463.1 mm, 537,471
   * - Setup SS, hold FF
     - +41.5, +11.9 ps
     - +38.8, +11.3 ps
     - +81.3, +9.0 ps
   * - core_clk latency and skew at SS
     - 226.7, 33.8 ps
     - 227.3, 34.8 ps
     - 227.5, 39.1 ps
   * - Power at the workload, TT (SRAMs)
     - 85.58 mW (77.66 mW)
     - 85.66 mW (77.66 mW)
     - 85.61 mW (77.65 mW)
   * - Leakage at TT, clock power
     - 1.561 mW, 3.23 mW
     - 1.562 mW, 3.25 mW
     - 1.563 mW, 3.19 mW
   * - IR drop VDD, VSS (bump pads over the block)
     - 2.04%, 1.69% (15 a rail)
     - 2.04%, 1.69%
     - 2.70%, 1.62% (12 a rail)

The smaller outline cost nothing in timing or power. The function is the metal-only revision's,
and its power and leakage are within 0.1% of that revision's, since the SRAMs take 91% of the
power and the logic kept its cells. Its wire is 4.8% longer than the base's and 1.6% shorter than
the metal-only revision's, whose request nets run about 240 um to the south-west pins. It saved
4,814 um2 a block, 0.462 mm2 on the chip's 96 copies. It cost IR margin: with 12 pads of each rail
over the die instead of 15, the drop on VDD rose from 2.04% to 2.70% of the 0.70 V supply at TT
(18.9 of 21 mV), worst at the stream table in the south-west corner, farthest from the pads of the
assumed bump array. The plan's review had estimated 2.55%. How the drop moves with the phase of
the chip's bump array is measured in runs/compact_3.rst. Skew rose from 34 to 39 ps at SS, and
the core_clk latency by 1 ps; both stay far inside their limits.

Weaknesses and what was not checked
-----------------------------------

* Registers in the pin channels still lie up to 23.7 um from a spare flop, a little over the
  20 um reach.
* The IR figures rest on the SRAMs' assumed power and on the assumed bump array (integration
  notes), and every timing and power figure through an SRAM is an estimate, since the macros have
  typical-only abstract views. DRC ran on 62 of the die's 308 windows, as the sign-off command does
  at this size.
* The first layout's figures are kept only where this record gives them; its build was replaced.
