Setup slack of the base with the spare cells
============================================

Release 1.2 (commit 366ddf9) places 39 spare-cell groups in the base after global placement
(flow/spares.tcl), and the base's setup slack at SS in the functional mode fell from +58.0 ps in
release 1.1 (commit 815a9c7, signoff_2) to +41.5 ps (signoff_3). We built the 1.1 base again from
815a9c7 in a separate worktree (``make gds THREADS=4``) and compared it with the 1.2 base built
from the same synthesis netlist, which is byte for byte the same in both releases. On each layout
we ran ``signoff run signoff/quartzsite_tpf.toml --only slack -j 4`` with its own output folder
outside the repository (runs slack11 and slack12). They gave +58.0 and +41.5 ps of setup and +11.8
and +11.9 ps of hold at FF, the released figures again.

The paths below come from an OpenROAD session on each final DEF with the slack run's own SS
extraction, constraints/func.sdc and propagated clocks, which is the timer that sign-off uses and
which gives the same two worst slacks. The router's own timer, on the same files, reads 58.0 and
40.6 ps, so we kept to the open one.

Worst paths
-----------

The worst path is not the same path. In 1.1 it is the counter chain ``u_regs.counts[416]`` to
``counts[447]``, which still has +56.3 ps in 1.2. In 1.2 it is a replay-context compare from
``u_replay.g_ctx[1].u_context.word[2]`` to ``g_ctx[7].u_context.buf_state[2]``, which had +190.9 ps
in 1.1. Fourteen of the twenty worst core_clk endpoints of 1.2 are reached from ``word[2]``, the
``buf_state`` flops of contexts 5 to 7 and the address and enable pins of history bank 0. The same
six register pairs had between +179.9 and +210.9 ps in 1.1 and lost 129 to 163 ps each. The twenty
worst register pairs of 1.1 changed by between -10.7 and +46.4 ps in 1.2.

.. list-table:: The worst pair of 1.2 in both layouts (SS, func, ps)
   :header-rows: 1

   * - Part of the path
     - 1.1 (815a9c7)
     - 1.2 (366ddf9)
     - Change
   * - Launch clock latency
     - 248.6
     - 246.2
     - -2.4
   * - Data path, cells
     - 887.6
     - 1038.7
     - +151.1
   * - Data path, wires
     - 7.5
     - 6.7
     - -0.8
   * - Cells after the launch flop (LVT, RVT)
     - 20 (18, 2)
     - 21 (5, 16)
     -
   * - Capture clock latency
     - 210.5
     - 202.0
     - -8.5
   * - Clock reconvergence pessimism
     - 13.7
     - 22.7
     - +9.0
   * - Library setup time
     - 30.6
     - 32.6
     - +2.0
   * - Slack
     - +190.9
     - +41.5
     - -149.4

The whole loss is in cell delay. The clock tree changed the pair's latencies by a few ps, and the
net effect of launch, capture and pessimism is 2.9 ps in favour of 1.2. The cells are the same
instances with the same loads, but most of them are now RVT where 1.1 had LVT. The first three
stages show it (``report_checks``, fanout, cap in fF, slew and delay in ps)::

    1.1   1    0.6   14.3   40.9  405.0 v _41403_/Y (XOR2x2_ASAP7_75t_L)
          1    0.6   15.4   35.1  440.1 v _41404_/Y (AO221x1_ASAP7_75t_L)
          2    1.7   31.5   52.6  492.8 v _41406_/Y (OR5x1_ASAP7_75t_L)
    1.2   1    0.5   15.2   55.0  415.1 v _41403_/Y (XOR2x2_ASAP7_75t_R)
          1    0.6   18.1   48.4  463.5 v _41404_/Y (AO221x1_ASAP7_75t_R)
          2    1.7   38.0   73.4  536.9 v _41406_/Y (OR5x1_ASAP7_75t_R)

When we swapped the 16 RVT logic cells of the 1.2 path for their LVT twins in the timing session,
with places and wires unchanged, the pair's slack rose from +41.5 to +211.0 ps.

Where the threshold mix came from
---------------------------------

Global placement is identical in the two builds (same iterations, wire length and density), and the
spare groups enter the database right after it. Spares do not stand in the path, but they are
close. Group ``spare_04_3`` lies 1.5 um from the path, 10 of the path's 24 cells (flops included)
lie within 5 um of a group, and the capture flop shares its leaf clock net
(``clknet_leaf_157_core_clk``) with ``spare_04_3_flop``. Still, the 19 path cells present in both
layouts moved by 0.45 um on average and 1.19 um at most, and the path's wire delay went down. Over
the whole block the 43,775 synthesized instances moved by a median of 0.31 um (0.38 um within 5 um
of a spare flop, 0.28 um beyond 10 um), and 2.3% of them moved more than 2 um.

The difference comes from the repair steps, which chose another threshold mix. Synthesis made 11 of
the path's 16 cells that exist before placement LVT and 5 RVT, in both releases. The placement
repair sizes every cell for slack and area. It saw the same timing in both builds to within 0.002
ps until its fourth step, after which it had resized 2,406 cells in 1.1 and 2,159 in 1.2, and it
ended with 3,990 threshold swaps in 1.1 and 3,025 in 1.2. The path's cells came out of placement
fast in both (1.1 with 8 SLVT, 5 LVT and 3 RVT, 1.2 with 3 SLVT, 8 LVT and 5 RVT). The tree then
differed. It drove 39 more sinks with 426 core_clk buffers instead of 388, and right after it one
clock-gate enable (``clockgate$_476/ENA``) had +0.1 ps in 1.2, against a worst of +69.7 ps in 1.1.
Because that is under the 10 ps margin of the clock tree stage, its repair in 1.2 went on to remove
712 buffers, add 472 and restructure 430 logic cones, and its sizing for slack and area left 16 of
the path's 21 cells RVT. In 1.1 the same repair found nothing under the margin and only resized
cells, and the SLVT recovery after it turned the path's SLVT cells into LVT, which left 14 LVT and
2 RVT. After the tree the layout held 4,083 LVT cells in 1.1 and 3,604 in 1.2.

.. list-table:: Worst setup slack at SS along the flow (ps, flow constraints and estimates before sign-off)
   :header-rows: 1

   * - Stage
     - 1.1
     - 1.2
     - Worst path in 1.2
   * - Placement, ideal clocks
     - +96.1
     - +92.3
     -
   * - Clock tree, before repair
     - +69.7
     - +0.1
     - ``clockgate$_476/ENA``
   * - Clock tree, after repair
     - +47.2
     - +36.8
     - ``word[2]`` to ``buf_state[2]``
   * - Global route
     - +27.3
     - +13.1
     - ``word[2]`` to history bank 0
   * - Detailed route
     - +47.7
     - +28.5
     - ``word[2]`` to ``buf_state[2]``
   * - Sign-off (func, extracted)
     - +58.0
     - +41.5
     - ``word[2]`` to ``buf_state[2]``

From the tree on, the ``word[2]`` cone leads in 1.2. Its slack stayed above the margins at which
repair acts (10 ps at the tree, 5 ps after global route), so nothing worked on it again. The slack
spread moved as well. With slacks under 60, 80 and 100 ps there are 1, 24 and 73 core_clk endpoints
in 1.1 and 16, 49 and 126 in 1.2, but under 150 ps there are 1,308 in 1.1 and only 301 in 1.2.

The cause is therefore only partly found. The 16.5 ps went to repair, which left one logic cone in
RVT. The spare cells did not cost it through detours, displaced cells or clock latency. We did not
find which part of the spare groups (the extra instances, their tie nets or the 39 flops on the
ungated clock) set the placement repair and the tree onto another course, nor why the clock-gate
enable fell to +0.1 ps after the tree, nor whether any other small change to the netlist swings the
repair as much. A placement with the groups' flops taken off the clock, or with a second grid,
would tell. Setup at TT and FF, the hold paths, the shift mode and the stage-by-stage timing of the
worst pair under the sign-off constraints were not compared.
