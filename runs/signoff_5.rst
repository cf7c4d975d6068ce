Release 1.5's six levels signed off, and their layouts against release 1.4's
==============================================================================

The six final layouts were built in the working tree from commit a0a697c (the base, the floorplan
and functional revisions and the derivative with the 2 um M9 grid of commit d772a01, the metal-only
revision with its rounds of commit a0a697c, the grade with its settings of commit 6192b82; the
later commits change no layout input). Each was signed off whole with
``signoff run signoff/LEVEL.toml --record -j 4 --out build/signoff/LEVEL_rNN``, two at a time, which
wrote each level's figures to runs/signoff.csv. Each level's configuration feeds each rail at the
worst phase that runs/ir_phase_3.rst measured for its family.

Verdicts::

    SIGNOFF PASS quartzsite_tpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN quartzsite_tpf_eco3 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quartzsite_tpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The metal-only revision's frozen check passed 14 of its 15 items, the held layers M6 to M9 and V5
to V8 among them, and failed only ``layer/M1``, its 'tool:' row, tried again with the same sign-off
command (1.6d)::

    OPEN  frozen       14 of 15 items passed, 298 s
            fail layer/M1: 34 changes: _01205_ (VIA12 new at 130.653 134.073), _01205__far (VIA12 new
            at 93.879 102.375), _09706_ (VIA12 new at 187.893 113.355), ... and 29 more
            [open: tool: counts each V1 via (VIA12, which DEF writes on M1) as M1 wiring ...]

Every change listed there is a V1 via; ``make eco3-masks`` found the merged M1 mask of the two GDS
files identical and the held masks unchanged (``masks changed: V1 M2 V2 M3 V3 M4 V4 M5``,
``held masks changed: none``).

The ir check of each run, with the rails fed at the worst phases::

    quartzsite_tpf (and eco, eco2, eco3)  drop/VDD 2.2306 % (at most 3), 15.6 mV at clkbuf_leaf_97_core_clk (20.898, 143.91)
                                          drop/VSS 2.4537 % (at most 3), 17.2 mV at u_frontend.u_table_high.u_macro (6.34, 128.88)
    quartzsite_tpf_1ghz                   drop/VDD 2.5536 % (at most 3), 17.9 mV at u_frontend.u_table_high.u_macro (6.34, 129.264)
                                          drop/VSS 2.8759 % (at most 3), 20.1 mV at u_frontend.u_table_high.u_macro (6.34, 128.88)
    quartzsite_tpf_compact                drop/VDD 2.1279 % (at most 3), 14.9 mV at u_frontend.u_table_high.u_macro (6.34, 19.104)
                                          drop/VSS 2.3099 % (at most 3), 16.2 mV at u_frontend.u_table_high.u_macro (6.34, 18.72)

DRC ran its 258 rules with no marker beyond a stock block on every level (the M9 width rule
included), and LVS traced every level clean.

The project's own checks
------------------------

``CHECKS="scan-shift four-state clock-skew slvt-share floorplan" scripts/signoff_all.sh`` ran every
own check on the six final layouts (the sign-off runs came from the runs above)::

    quartzsite_tpf scan-shift, four-state: pass; port registers -7.7 to +9.2 ps (window 58.8 ps);
      SLVT 0.03%; floorplan 1189 passed, 0 failed; spare-list pass
    quartzsite_tpf_eco: port registers -6.5 to +9.3 ps; floorplan 1241 of 1241; eco-count 160
      instances, 0.35% of the base (limit 3.0%), 0 removed; every other check pass
    quartzsite_tpf_eco2: floorplan 1241 of 1241; eco2-count 1132 instances, 2.50%; eco2-equiv exit 0;
      eco2-equiv-1.0 differs from the 1.0 RTL, as it must; every other check pass
    quartzsite_tpf_eco3: floorplan 1239 of 1239; eco3-masks held masks changed: none; eco3-equiv
      exit 0; eco3-equiv-eco2 differs from the functional revision's RTL, as it must; spare list
      with exactly its 16 used spares; every other check pass
    quartzsite_tpf_1ghz: port registers -7.7 to +9.3 ps (window 50 ps); SLVT 0.76%; floorplan 1241
      of 1241; 1ghz-equiv exit 0; chain-load, bridge-reset (80 runs) and spare list pass
    quartzsite_tpf_compact: port registers -6.9 to +7.3 ps; SLVT 0.15%; floorplan 1283 of 1283;
      compact-equiv exit 0; chain-load and spare list pass
    SIGNED OFF

Before and after
----------------

Release 1.4's figures are its recorded runs (runs/signoff.csv at commit c77ff4c, the README of that
commit for leakage and skew, runs/ir_phase_1.rst for the worst phases). Its figures at the assumed
phase used the old feed rule (a pad fed only with its centre on the die); release 1.5's use the
corrected rule. The phase assumed until release 1.4 is the plane's phase (0, 0).

.. list-table:: Release 1.4 and release 1.5 (1.4 / 1.5)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Base
     - Floorplan revision
     - Functional revision
     - Metal-only revision
     - 1 GHz grade
     - Compact derivative
   * - Setup at SS, func (ps)
     - +41.5 / +57.4
     - +41.9 / +57.3
     - +40.7 / +49.1
     - +38.8 / +38.6
     - +31.4 / +50.4
     - +81.3 / +79.3
   * - Hold at FF (ps)
     - +11.9 / +11.4
     - +11.9 / +11.4
     - +11.3 / +11.4
     - +11.3 / +11.4
     - +11.4 / +11.3
     - +9.0 / +9.2
   * - core_clk skew at FF (ps)
     - 23.1 / 22.5
     - 22.9 / 22.6
     - 22.5 / 23.2
     - 22.4 / 23.3
     - 20.5 / 20.8
     - 30.3 / 30.0
   * - Cell area (um2)
     - 7,806 / 7,796
     - 7,820 / 7,811
     - 7,953 / 7,944
     - 7,953 / 7,944
     - 8,010 / 8,001
     - 8,019 / 7,983
   * - Power at the workload, TT (mW)
     - 85.58 / 85.68
     - 85.64 / 85.74
     - 85.67 / 85.76
     - 85.66 / 85.76
     - 100.37 / 100.52
     - 85.61 / 85.59
   * - Leakage at TT (mW)
     - 1.56 / 1.562
     - not recorded / 1.562
     - not recorded / 1.562
     - not recorded / 1.562
     - 1.57 / 1.568
     - 1.56 / 1.562
   * - Global route overflow (edges)
     - 0 / 0
     - not recorded / 0 (round)
     - not recorded / 8 (round, global only)
     - not recorded / 8 (rounds, global only)
     - 0 / 0
     - 0 / 0
   * - Router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - IR at the assumed phase, VDD / VSS
     - 2.04, 1.69 / 1.24, 1.01%
     - as the base
     - as the base
     - as the base
     - 2.39, 1.98 / 1.39, 1.18%
     - 2.70, 1.62 / 0.81, 0.92%
   * - IR at the worst measured phase, VDD / VSS
     - 3.25, 3.47 / 2.23, 2.45%
     - as the base
     - as the base
     - as the base
     - not measured / 2.55, 2.88%
     - 3.52, 3.22 / 2.13, 2.31%

Setup rose by 15.8 ps on the base and the floorplan revision, 8.4 ps on the functional revision
and 19.0 ps on the grade, and stayed within 2 ps on the metal-only revision and the derivative;
the runs' slowest paths are listed in their reports (build/signoff/LEVEL_rNN/timing), and why
the base's changed was not traced. Power rose by 0.1 mW on the 850 MHz levels and 0.15 mW on the
grade, with 8.3 mm more wire on the base and 658 spare cells instead of 546; leakage is unchanged
to 0.1%.

Routed signal wire by layer (um, ``scripts/wire_lengths.py`` on the final DEFs; release 1.4's
from its final layouts of commit c77ff4c):

.. csv-table::
   :header-rows: 1

   Layer, "Base 1.4", "Base 1.5", "eco 1.4", "eco 1.5", "eco2 1.4", "eco2 1.5", "eco3 1.4", "eco3 1.5", "1 GHz 1.4", "1 GHz 1.5", "Compact 1.4", "Compact 1.5"
   M2, 57352, 57545, 57231, 57535, 59949, 61135, 60024, 61164, 64010, 59531, 54023, 54366
   M3, 106488, 107338, 106524, 107487, 110147, 111371, 110196, 111459, 110018, 114230, 115437, 115029
   M4, 94626, 95868, 95128, 96648, 97573, 99597, 97802, 99936, 108231, 98305, 94768, 95091
   M5, 77574, 79147, 79715, 81870, 81944, 84319, 82006, 84493, 84319, 84377, 84052, 84220
   M6, 80222, 83067, 86994, 89443, 89991, 91328, 89991, 91328, 91100, 85224, 86047, 85578
   M7, 25542, 27137, 28779, 29710, 30440, 30405, 30440, 30405, 27314, 27460, 28723, 29112
   Total, 441804, 450102, 454370, 462693, 470044, 478155, 470459, 478786, 484992, 469127, 463051, 463395

The base's wire grew by 1.9% (8.3 mm), 2.8 mm of it on M6 and 1.6 mm each on M5 and M7; the
derivative's by 0.1%. The grade's fell by 3.3% (15.9 mm), 9.9 mm of it on M4. Where the base's
added wire comes from was not traced. At the grade's global route M4 was the fullest layer at 27%
of its derated capacity and M6 at 23%.

Spare cells: the base and its revisions and the grade have 47 groups (658 cells, 8 groups in the
pin channels), with every register within 17.3 um of a spare flop outside the channels and 22.4 um
inside them (grade 18.3 and 22.2 um, derivative 23.4 and 24.4 um with 36 groups); release 1.4's
base had 39 groups and 38.8 um in the channels.

Pictures of the final layouts are in runs/pictures/ (base, floorplan revision, metal-only revision, grade and derivative).
