Whole sign-off of the base revision
===================================

This run (``signoff run signoff/quartzsite_tpf.toml -j 10 --record``) judged the layout built
from commit dcfe21c: the frozen RTL with the 48-entry filter, port buffers at placement, the
input hold margin of the flow constraints and the reworked power grid. It ended SIGNOFF PASS,
with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable
(record wrote runs/signoff.csv, which later runs are compared with).

.. image:: signoff_1/final.png

What changed since signoff_0
----------------------------

Three fixes came from the first whole run. The unread input bits and the register bridge's
crossings were listed with their reasons. Every port got a buffer at placement, which cleared
the electrical check. The power grid was reworked (runs/pdn_2.rst), which cleared both DRC
rules and brought the bump-fed drop under the limit.

Between them, one more miss showed up in a partial run on the new netlist: hold at TT and FF
from ``scan_in[10]`` to the first flop of its chain, -2.9 ps at FF. The port budgets count from
a reference register at the mean clock arrival, and sign-off's extraction put that register
about 10 ps from where the layout's estimate had it. The flow constraints now repair input hold
against 20 ps more than the sign-off modes allow, which cost no visible area and left +9.4 ps
on that path.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_0
     - signoff_1
   * - Verdict
     - FAIL (21 passed)
     - PASS (28 passed)
   * - Setup slack, SS (ns)
     - +0.036
     - +0.039
   * - Hold slack, FF (ns)
     - +0.004
     - +0.008
   * - IR drop, worst rail
     - 28.5% (VSS, fed at the M9 pins)
     - 2.05% (14.3 mV, fed at the bumps)
   * - DRC rules broken beyond a stock block's
     - 2 (8,374 markers)
     - 0
   * - Placed cells
     - 45,647
     - 47,001
   * - Cell area (um2)
     - 7,625.6
     - 7,923.8
   * - Power at the workload (mW)
     - 87.0
     - 87.4

Report lines::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  gatesim      18 of 18 items passed, 983 s
    figures: bench_train_rate=1 bench_prefetch_rate=1 bench_first_prefetch_cycles=7 synth_cells=40073
             die_area_um2=34795 core_area_um2=33159 cell_area_um2=7923.8 power_mw=87.376
             setup_slack_ns=0.039226 hold_slack_ns=0.008367 timed_endpoints=46696
    SIGNOFF PASS quartzsite_tpf: 28 passed

The project's own checks on the same layout::

    scan shift: pass                  (16 chains, final netlist)
    xcheck: pass                      (four-state reset check)
    core_clk skew SS: 35.2 ps over 10683 sinks, TT 28.1 ps, FF 25.1 ps, target 80 ps met
    SLVT share 0.10%, limit 32% met
    1094 passed, 0 failed             (floorplan and scan targets)

Not checked or estimated
------------------------

Every path and power figure through an SRAM rests on the macros' typical-only abstracts and is
an estimate. The DRC deck ran on 72 of the die's 360 windows, as the command does at this size.
The SRAMs are black boxes in DRC and LVS. Three mutants survive above the bars (the stream
table's write clock inverted, the lap flip at word 7 of context 7, and the history writer's
insert when a completed and a padded word arrive in the same cycle); they are listed in the
README. Hold at FF keeps 8.4 ps, which is thin for an ECO round.
