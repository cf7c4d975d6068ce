1 GHz grade, trial 1: the base's flow at 1.000 ns
=================================================

The first trial of ``quartzsite_tpf_1ghz`` ran the 850 MHz levels' stages unchanged on the RTL
with both patches, synthesized at 1.000 ns with the grade's flow constraints
(1ghz/constraints/flow.sdc: core_clk 1,000 ps, budgets 0.520, 0.451, 0.550 and 0.400 ns,
crossing bounds of 1,000 ps), on the same floorplan, grid and spare groups, with the request pins
moved to the south edge by the floorplan revision's pin script before the scan swap. It is the
layout of commit a260c1b (``make 1ghz``, four threads, build/1ghz), and the grade's flow files
have not changed since. 1ghz/settings.tcl changes no setting. 1.000 ns closed in this trial, so
no threshold-voltage, sizing, placement, skew or RTL step of the grade's own was needed.

Synthesis at 1.000 ns gave 41,015 cells (40,085 at 1.176 ns) and 6,613 um2 of standard cells
(+2.2%), with 3,935 LVT cells where the 850 MHz netlist has 2,446. At 1.176 ns synthesis traded
the spare time for area, and at 1.000 ns it kept the faster mapping: its own estimate had the
1,000 ps clock met with nothing to spare. Its worst path, through the issue line's fanout of 61
into the filter compare and the credit counter, was left with its high-fanout nets unbuffered,
which placement repairs.

Setup by stage
--------------

.. list-table:: Setup at SS, flow's own timing (``make 1ghz-path-classes``, and the stage summaries)
   :header-rows: 1

   * - Stage
     - Clocks, parasitics
     - WNS
     - Failing endpoints
     - Hold at FF
   * - Placement
     - ideal, placement estimate
     - +57.3 ps
     - 0 of 23,974
     - -3.6 ps (repaired after the tree)
   * - Clock tree and repair
     - propagated, placement estimate
     - +30.0 ps
     - 0
     - +10.1 ps
   * - Global route and repair
     - propagated, global routes
     - +17.7 ps
     - 0, no overflow
     - +11.0 ps
   * - Detailed route, final
     - propagated, extracted
     - +20.5 ps
     - 0 of 23,974, no router violation
     - +11.5 ps

.. list-table:: Final layout by path class, setup at SS on the flow's extraction (path_classes_6_final.txt)
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - WNS
     - At placement
   * - SRAM outputs
     - 4,945
     - 0
     - +68.0 ps
     - +80.5 ps
   * - Front end to the contexts' trigger match
     - 1,180
     - 0
     - +52.6 ps
     - +114.8 ps
   * - Replay contexts' compares
     - 6,800
     - 0
     - +50.8 ps
     - +80.5 ps
   * - Issue to the filter compare
     - 2,023
     - 0
     - +88.3 ps
     - +103.2 ps
   * - Request port outputs
     - 51
     - 0
     - +195.0 ps
     - +191.8 ps
   * - Event counters
     - 1,536
     - 0
     - +20.5 ps
     - +74.7 ps
   * - All paths
     - 23,974
     - 0
     - +20.5 ps
     - +57.3 ps

The classes overlap (an SRAM read into a context counts in both), and "all paths" counts each
endpoint once. The worst paths of the routed layout are the 32-bit event counters' increments in
the register block (``u_regs.counts[66]`` to ``counts[95]``, +20.5 ps here and +31.4 ps at
sign-off), which cross the block from the event sources to the registers' corner. None of the
plan's risk paths is the worst: the SRAM reads keep 68 ps and the filter compare 88 ps. The
request outputs keep 195 ps of their 0.550 ns budget, because placement put the ``pf_data``
registers within about 40 um of the south-west pins. The script stops on a class without paths,
which it was seen to do when given constraints that define no clock.

Threshold voltage
-----------------

Repair at placement took 1,994 cells to SLVT (4.33%). After the tree the flow's SLVT recovery
returned every SLVT cell with more than 60 ps of slack to LVT (1,320 cells) and took none back,
so the final layout holds 297 SLVT cells.

.. list-table:: Cells by threshold voltage, final layout (``make 1ghz-slvt-share``)
   :header-rows: 1

   * - 
     - RVT
     - LVT
     - SLVT
   * - Grade, 1.000 ns
     - 41,317 (88.0%)
     - 5,325 (11.3%)
     - 297 (0.63%)
   * - Base, 1.176 ns (release 1.2)
     - 40,847 (90.7%)
     - 4,111 (9.1%)
     - 62 (0.14%)

Sign-off
--------

A whole sign-off run (``signoff run signoff/quartzsite_tpf_1ghz.toml -j 8``, without --record)
passed every check but ``record``, which needs the grade's first recorded run::

    SIGNOFF FAIL quartzsite_tpf_1ghz (not signed off): 28 passed; failed: record; ...
    figures: ... bench_train_rate=1 bench_prefetch_rate=1 bench_trigger_line_requests=0
    bench_first_prefetch_cycles=7 ... power_mw=100.37 period_ns=1 setup_slack_ns=0.031369
    hold_slack_ns=0.011373 timed_endpoints=46738

Its clocks check held the 171 core_clk port registers within 13.3 ps of the mean arrival at SS
(window 50 ps). The project's skew script gives 20.5 ps of core_clk skew at FF over 10,732
sinks, and its 137 port registers within -4.9 to +2.8 ps of the mean at FF and -12.9 to +2.6 ps
at SS. The grade's recorded run is runs/signoff_4.rst.

The picture (``make 1ghz-final-summary-picture``, runs/pictures/1ghz_final.png) shows the same
macro rows and M7 bands as the 850 MHz levels, the request pins on the south edge beside the
chain ways, and the standard cells' area per 4.32 um bin.

.. image:: pictures/1ghz_final.png

This trial was routed before the trace of the base's slack loss with the spare groups
(runs/spares_slack.rst) had ended, against the order planned for the grade.
