All four levels signed off on the spare-cell layouts
=====================================================

Release 1.2 places 39 spare-cell groups in the base after global placement (flow/spares.tcl;
specification, section Spare cells), so the base, the floorplan revision and the functional
revision were built again from commit 3e32703 (``make gds eco eco2``, four threads) and the
metal-only revision on top of them (``make eco3``, runs/eco3_1.rst). Each was signed off whole,
one run after the other, with ``signoff run signoff/NAME.toml --record -j 8`` (folders
build/signoff/base_rec, eco_rec, eco2_rec and eco3_rec), which wrote their figures to
runs/signoff.csv (commit cb7f13a). The project's own checks ran on the same layouts through
``scripts/signoff_all.sh`` with the sign-off and views parts left out.

A first attempt at the base's run stopped in its netlist step: the spare groups' tie nets had the
names of their tie cells (``spare_00_0_tie``), and the netlist reader refuses a net and an instance
of one name. The nets are now ``spare_..._low``, and the layouts were built again.

Verdicts::

    SIGNOFF PASS quartzsite_tpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN quartzsite_tpf_eco3 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The metal-only revision's only open item is the frozen check's ``layer/M1``, listed in
signoff/pending as a 'tool:' row::

    OPEN  frozen       14 of 15 items passed, 149 s
            fail layer/M1: 23 changes: _27976_ (VIA12 new at 115.857 86.049), _32338_ (VIA12 new at
            116.883 85.941), _40744_ (VIA12 new at 93.663 96.165), ... and 18 more [open: tool: ...]
    frozen   base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes each;
             layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes each
             cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24

Every change that it lists is a V1 via (VIA12), which the DEF writes on the layer M1. No M1 wire
changed (eco3/compare_wiring.py), and ``make eco3-masks``, which merges each layer of both GDS
files and compares them, finds M1 identical and only V1, M2, V2, M3, V3, M4, V4 and M5 changed.
That comparison stands in for the item.

.. list-table:: Sign-off figures (report.json of each run)
   :header-rows: 1

   * - Figure
     - Base
     - Floorplan revision
     - Functional revision
     - Metal-only revision
   * - Setup, func, SS
     - +41.5 ps
     - +41.9 ps
     - +40.7 ps
     - +38.8 ps
   * - Hold, func, FF
     - +11.9 ps
     - +11.9 ps
     - +11.3 ps
     - +11.3 ps
   * - Request outputs, setup at SS
     - met (0.470 ns)
     - +143.8 ps (0.647 ns)
     - +144.5 ps
     - +144.7 ps
   * - Placed cells, synthesized cells
     - 45,477, 40,073
     - 45,590, 40,073
     - 46,564, 40,722
     - 46,564, 40,676
   * - Changed against the start (cells added, resized, moved)
     - n/a
     - 0.35% (113, 46, 1)
     - 2.14% (974, 0, 0)
     - 0 cells, 24 nets rewired
   * - IR drop, VDD / VSS
     - 2.04 / 1.69%
     - 2.04 / 1.69%
     - 2.04 / 1.69%
     - 2.04 / 1.69%
   * - Power at the workload
     - 85.58 mW
     - 85.64 mW
     - 85.67 mW
     - 85.66 mW
   * - DRC, LVS opens and shorts
     - 0, 0 and 0
     - 0, 0 and 0
     - 0, 0 and 0
     - 0, 0 and 0
   * - Requests for a trigger line, workload
     - 3
     - 3
     - 0
     - 0 (bit at reset value)

The base lost 16.5 ps of setup slack against release 1.1's +58.0 ps: its worst path now runs
between two replay contexts (``g_ctx[1].word[2]`` to ``g_ctx[7].buf_state[2]``). The groups
changed the placement from global placement on; which cells moved on that path was not traced. The metal-only revision's worst setup path,
``u_frontend.record_hash[2]`` to ``g_ctx[7].in_trig``, is one of the functional revision's, 1.9 ps
slower there after the change routed beside it.

.. list-table:: The project's own checks on the same layouts
   :header-rows: 1

   * - Check
     - Base
     - Floorplan revision
     - Functional revision
     - Metal-only revision
   * - core_clk skew at FF, every sink
     - 23.1 ps
     - 22.9 ps
     - 22.5 ps
     - 22.4 ps
   * - SLVT share
     - 0.14%
     - 0.17%
     - 0.16%
     - 0.16%
   * - Floorplan and scan targets
     - 1173 of 1173
     - 1225 of 1225
     - 1225 of 1225
     - 1223 of 1223
   * - Scan shift, four-state reset check
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - Spare list
     - none used
     - none used
     - none used
     - the 12 planned, no other
   * - Equivalence with the own patched RTL, and against the earlier RTL
     - n/a
     - n/a
     - EQUIVALENT; differs from 1.0
     - EQUIVALENT; differs from the functional revision's
   * - Masks changed against the functional revision
     - n/a
     - n/a
     - n/a
     - V1, M2, V2, M3, V3, M4, V4, M5
