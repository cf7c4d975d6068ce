IR drop over the bump phases: release 1.7's layouts
===================================================

Release 1.7's layouts (runs/signoff_6.rst, the same as those of the clean-clone run in
runs/release_8.rst) were measured over the same phase plan as release 1.5's on the 2 um M9 grid
(runs/ir_phase_3.rst): for each rail the plane at a step of 25 um (4 phases), the edge phases of
the stream table's corner (both sides of the column's and the row's edge, 0.4 um apart, and their
pairs) and both pads gone at the other three corners, and one phase in every stretch of dx behind
the west and east edge phases. Every figure is one run of the sign-off command's ir check alone,
at TT with the workload's power, three runs at once with two threads each::

    make ir-phases IR_LEVEL=quartzsite_tpf IR_STEP=25 IR_JOBS=3 IR_THREADS=2 IR_TAG=_r17
    make ir-phases IR_LEVEL=quartzsite_tpf_1ghz IR_STEP=25 IR_JOBS=3 IR_THREADS=2 IR_TAG=_r17
    make ir-phases IR_LEVEL=quartzsite_tpf_compact IR_CORNER=sw IR_STEP=25 IR_JOBS=3 IR_THREADS=2 IR_TAG=_r17

The layouts were built in the project's tree at commit 2e6ffae; their final DEFs are byte-identical
to those of the release run (MD5 compared). The base's figures hold for its three revisions, whose
grid, macros and supply straps are the base's. Other phases, those between the measured ones
among them, were not measured.

.. list-table:: Worst measured drop at TT against the 3% limit (21 mV)
   :header-rows: 1

   * - Family
     - VDD
     - VSS
     - Plane (VDD, VSS)
     - Release 1.5's layouts (VDD, VSS)
   * - Base and its revisions (23 phases a rail)
     - **2.21%** (15.5 mV) at (38.291, 42.664), a clock buffer at the north edge beside the stream
       table
     - **2.45%** (17.2 mV) at (16.291, 17.664), ``u_table_high``
     - 0.95 to 1.40%, 0.93 to 1.38%
     - 2.23%, 2.45%
   * - 1 GHz grade (23 phases a rail)
     - **2.59%** (18.1 mV) at (38.291, 42.664), a clock buffer at the north edge beside the stream
       table
     - **2.87%** (20.1 mV) at (16.291, 17.664), ``u_table_high``
     - 1.11 to 1.65%, 1.10 to 1.62%
     - 2.55%, 2.88%
   * - Compact derivative (22 phases a rail)
     - **2.12%** (14.9 mV) at (46.796, 37.399), ``u_table_high``
     - **2.31%** (16.1 mV) at (24.796, 12.399), ``u_table_high``
     - 0.81 to 1.03%, 0.87 to 2.00%
     - 2.13%, 2.31%

Every level's worst phase on each rail is the phase at which its sign-off configuration already
feeds that rail (``make ir-sources``, the phases in flow/ir.mk), and each worst figure equals the
ir check of the level's whole sign-off runs (runs/signoff_6.rst, runs/release_8.rst). The feed
files therefore stay as they are. The stretches at the other edge of the base stayed lower (0.89
to 1.70% on VDD, 1.01 to 2.04% on VSS), as did the grade's (1.04 to 2.00%, 1.18 to 2.39%). The
grade keeps the least margin of the six levels, 0.13 points (0.9 mV) on VSS.

Every phase, as ``make ir-phases`` wrote it into ``build/ir_phases/LEVEL_r17/phases.csv`` (rail,
kind, phase dx and dy in um, drop in % and mV, the node of the worst drop, and the drop at the
stream table's two register files in mV):

``quartzsite_tpf``::

    rail kind          dx      dy   drop%     mV  worst node                        high mV  low mV
    VDD  edge      38.291  42.664   2.209   15.5  clkbuf_leaf_71_core_clk             15.23   13.14
    VDD  stretch   37.491  42.664   2.209   15.5  clkbuf_leaf_71_core_clk             15.23   13.14
    VDD  edge      34.691  42.664   1.966   13.8  clkbuf_leaf_71_core_clk             13.44   11.34
    VDD  stretch   35.491  42.664   1.966   13.8  clkbuf_leaf_71_core_clk             13.44   11.34
    VDD  stretch   33.491  42.664   1.951   13.7  clkbuf_leaf_71_core_clk             13.35   11.24
    VDD  stretch   31.491  42.664   1.950   13.6  clkbuf_leaf_71_core_clk             13.34   11.23
    VDD  stretch   29.491  42.664   1.771   12.4  clkbuf_leaf_71_core_clk             11.87   10.02
    VDD  stretch   27.491  42.664   1.756   12.3  clkbuf_leaf_71_core_clk             11.78    9.91
    VDD  edge      38.291  42.264   1.748   12.2  u_frontend.u_table_high.u_macro     12.23    9.64
    VDD  edge      38.291  32.336   1.703   11.9  u_frontend.u_table_high.u_macro     11.92    9.14
    VDD  stretch   37.491  32.336   1.703   11.9  u_frontend.u_table_high.u_macro     11.92    9.14
    VDD  edge      38.691  42.664   1.614   11.3  clkbuf_leaf_71_core_clk              9.57   10.08
    VDD  plane     25.000   0.000   1.403   9.82  clkbuf_leaf_71_core_clk              9.71    7.07
    VDD  edge      34.691  32.336   1.388   9.72  u_frontend.u_table_high.u_macro      9.72    6.72
    VDD  stretch   35.491  32.336   1.388   9.72  u_frontend.u_table_high.u_macro      9.72    6.72
    VDD  plane      0.000   0.000   1.200    8.4  clkbuf_leaf_71_core_clk              5.41    8.29
    VDD  plane     25.000  25.000   1.109   7.76  u_frontend.u_table_high.u_macro      7.76    4.85
    VDD  stretch   43.491  32.336   1.027   7.19  u_frontend.u_table_low.u_macro       5.49    7.19
    VDD  edge      38.691  42.264   1.006   7.04  clkbuf_leaf_71_core_clk              5.80    6.80
    VDD  plane      0.000  25.000   0.947   6.63  u_frontend.u_table_low.u_macro       3.42    6.63
    VDD  stretch   41.491  32.336   0.904   6.33  u_frontend.u_table_low.u_macro       5.16    6.33
    VDD  stretch   39.491  32.336   0.901   6.31  u_frontend.u_table_low.u_macro       5.15    6.31
    VDD  stretch   45.491  32.336   0.887   6.21  u_frontend.u_table_low.u_macro       3.77    6.21
    VSS  edge      16.291  17.664   2.450   17.2  u_frontend.u_table_high.u_macro     17.15   15.06
    VSS  stretch   15.491  17.664   2.450   17.2  u_frontend.u_table_high.u_macro     17.15   15.06
    VSS  stretch   13.491  17.664   2.208   15.5  u_frontend.u_table_high.u_macro     15.46   13.44
    VSS  stretch   11.491  17.664   2.196   15.4  u_frontend.u_table_high.u_macro     15.37   13.34
    VSS  stretch    9.491  17.664   2.195   15.4  u_frontend.u_table_high.u_macro     15.37   13.33
    VSS  edge      16.291  17.264   2.155   15.1  u_frontend.u_table_high.u_macro     15.09   12.59
    VSS  edge      16.291   7.336   2.036   14.3  u_frontend.u_table_high.u_macro     14.25   11.54
    VSS  stretch   15.491   7.336   2.036   14.3  u_frontend.u_table_high.u_macro     14.25   11.54
    VSS  edge       6.691  17.664   1.993   14.0  u_frontend.u_table_high.u_macro     13.95   12.12
    VSS  stretch    7.491  17.664   1.993   14.0  u_frontend.u_table_high.u_macro     13.95   12.12
    VSS  stretch    5.491  17.664   1.982   13.9  u_frontend.u_table_high.u_macro     13.88   12.02
    VSS  stretch   13.491   7.336   1.709   12.0  u_frontend.u_table_high.u_macro     11.96    9.00
    VSS  stretch   11.491   7.336   1.705   11.9  u_frontend.u_table_high.u_macro     11.94    8.97
    VSS  stretch    9.491   7.336   1.705   11.9  u_frontend.u_table_high.u_macro     11.94    8.97
    VSS  edge      16.691  17.664   1.676   11.7  clkbuf_leaf_71_core_clk             11.40   11.60
    VSS  edge       6.691   7.336   1.384   9.69  u_frontend.u_table_high.u_macro      9.69    6.50
    VSS  stretch    7.491   7.336   1.384   9.69  u_frontend.u_table_high.u_macro      9.69    6.50
    VSS  plane      0.000  25.000   1.380   9.66  u_frontend.u_table_high.u_macro      9.66    7.46
    VSS  plane     25.000  25.000   1.230   8.61  u_frontend.u_table_low.u_macro       6.00    8.61
    VSS  edge      16.691  17.264   1.229    8.6  u_frontend.u_table_low.u_macro       7.05    8.60
    VSS  stretch   17.491   7.336   1.010   7.07  u_frontend.u_table_low.u_macro       4.15    7.07
    VSS  plane      0.000   0.000   1.006   7.04  u_frontend.u_table_high.u_macro      7.04    4.33
    VSS  plane     25.000   0.000   0.933   6.53  u_frontend.u_table_low.u_macro       2.88    6.53

``quartzsite_tpf_1ghz``::

    rail kind          dx      dy   drop%     mV  worst node                        high mV  low mV
    VDD  edge      38.291  42.664   2.593   18.1  clkbuf_leaf_72_core_clk             17.86   15.42
    VDD  stretch   37.491  42.664   2.593   18.1  clkbuf_leaf_72_core_clk             17.86   15.42
    VDD  edge      34.691  42.664   2.310   16.2  clkbuf_leaf_72_core_clk             15.77   13.31
    VDD  stretch   35.491  42.664   2.310   16.2  clkbuf_leaf_72_core_clk             15.77   13.31
    VDD  stretch   33.491  42.664   2.292   16.0  clkbuf_leaf_72_core_clk             15.66   13.18
    VDD  stretch   31.491  42.664   2.291   16.0  clkbuf_leaf_72_core_clk             15.65   13.17
    VDD  stretch   29.491  42.664   2.084   14.6  clkbuf_leaf_72_core_clk             13.93   11.76
    VDD  stretch   27.491  42.664   2.065   14.5  clkbuf_leaf_72_core_clk             13.83   11.63
    VDD  edge      38.291  42.264   2.050   14.3  u_frontend.u_table_high.u_macro     14.35   11.31
    VDD  edge      38.291  32.336   1.997   14.0  u_frontend.u_table_high.u_macro     13.98   10.72
    VDD  stretch   37.491  32.336   1.997   14.0  u_frontend.u_table_high.u_macro     13.98   10.72
    VDD  edge      38.691  42.664   1.912   13.4  clkbuf_leaf_72_core_clk             11.23   11.83
    VDD  plane     25.000   0.000   1.647   11.5  clkbuf_leaf_72_core_clk             11.40    8.30
    VDD  edge      34.691  32.336   1.629   11.4  u_frontend.u_table_high.u_macro     11.40    7.89
    VDD  stretch   35.491  32.336   1.629   11.4  u_frontend.u_table_high.u_macro     11.40    7.89
    VDD  plane      0.000   0.000   1.438   10.1  clkbuf_leaf_72_core_clk              6.34    9.73
    VDD  plane     25.000  25.000   1.302   9.12  u_frontend.u_table_high.u_macro      9.12    5.69
    VDD  stretch   43.491  32.336   1.205   8.43  u_frontend.u_table_low.u_macro       6.44    8.43
    VDD  edge      38.691  42.264   1.204   8.43  clkbuf_leaf_72_core_clk              6.81    7.98
    VDD  plane      0.000  25.000   1.111   7.78  u_frontend.u_table_low.u_macro       4.01    7.78
    VDD  stretch   41.491  32.336   1.073   7.51  clkbuf_leaf_72_core_clk              6.06    7.42
    VDD  stretch   39.491  32.336   1.071    7.5  clkbuf_leaf_72_core_clk              6.05    7.40
    VDD  stretch   45.491  32.336   1.041   7.29  u_frontend.u_table_low.u_macro       4.42    7.29
    VSS  edge      16.291  17.664   2.874   20.1  u_frontend.u_table_high.u_macro     20.12   17.66
    VSS  stretch   15.491  17.664   2.874   20.1  u_frontend.u_table_high.u_macro     20.12   17.66
    VSS  stretch   13.491  17.664   2.591   18.1  u_frontend.u_table_high.u_macro     18.14   15.77
    VSS  stretch   11.491  17.664   2.577   18.0  u_frontend.u_table_high.u_macro     18.04   15.65
    VSS  stretch    9.491  17.664   2.576   18.0  u_frontend.u_table_high.u_macro     18.03   15.64
    VSS  edge      16.291  17.264   2.528   17.7  u_frontend.u_table_high.u_macro     17.69   14.76
    VSS  edge      16.291   7.336   2.389   16.7  u_frontend.u_table_high.u_macro     16.72   13.54
    VSS  stretch   15.491   7.336   2.389   16.7  u_frontend.u_table_high.u_macro     16.72   13.54
    VSS  edge       6.691  17.664   2.340   16.4  u_frontend.u_table_high.u_macro     16.38   14.22
    VSS  stretch    7.491  17.664   2.340   16.4  u_frontend.u_table_high.u_macro     16.38   14.22
    VSS  stretch    5.491  17.664   2.327   16.3  u_frontend.u_table_high.u_macro     16.29   14.11
    VSS  stretch   13.491   7.336   2.006   14.0  u_frontend.u_table_high.u_macro     14.04   10.56
    VSS  stretch   11.491   7.336   2.002   14.0  u_frontend.u_table_high.u_macro     14.01   10.53
    VSS  stretch    9.491   7.336   2.002   14.0  u_frontend.u_table_high.u_macro     14.01   10.53
    VSS  edge      16.691  17.664   1.944   13.6  u_frontend.u_table_low.u_macro      13.38   13.61
    VSS  edge       6.691   7.336   1.625   11.4  u_frontend.u_table_high.u_macro     11.38    7.63
    VSS  stretch    7.491   7.336   1.625   11.4  u_frontend.u_table_high.u_macro     11.38    7.63
    VSS  plane      0.000  25.000   1.619   11.3  u_frontend.u_table_high.u_macro     11.33    8.75
    VSS  plane     25.000  25.000   1.443   10.1  u_frontend.u_table_low.u_macro       7.04   10.10
    VSS  edge      16.691  17.264   1.442   10.1  u_frontend.u_table_low.u_macro       8.27   10.10
    VSS  stretch   17.491   7.336   1.185   8.29  u_frontend.u_table_low.u_macro       4.87    8.29
    VSS  plane      0.000   0.000   1.181   8.27  u_frontend.u_table_high.u_macro      8.27    5.08
    VSS  plane     25.000   0.000   1.095   7.67  u_frontend.u_table_low.u_macro       3.38    7.67

``quartzsite_tpf_compact``::

    rail kind          dx      dy   drop%     mV  worst node                        high mV  low mV
    VDD  edge      46.796  37.399   2.124   14.9  u_frontend.u_table_high.u_macro     14.87   12.69
    VDD  edge      46.796  37.601   2.115   14.8  u_frontend.u_table_high.u_macro     14.80   12.64
    VDD  stretch   45.996  37.601   2.115   14.8  u_frontend.u_table_high.u_macro     14.80   12.64
    VDD  stretch   43.996  37.601   1.905   13.3  u_frontend.u_table_high.u_macro     13.33   11.33
    VDD  stretch   41.996  37.601   1.893   13.2  u_frontend.u_table_high.u_macro     13.25   11.23
    VDD  stretch   39.996  37.601   1.890   13.2  u_frontend.u_table_high.u_macro     13.23   11.21
    VDD  stretch   37.996  37.601   1.713   12.0  u_frontend.u_table_high.u_macro     11.99   10.25
    VDD  edge      46.796  38.001   1.709   12.0  u_frontend.u_table_high.u_macro     11.97    9.10
    VDD  stretch   35.996  37.601   1.706   11.9  u_frontend.u_table_high.u_macro     11.94   10.19
    VDD  stretch   33.996  37.601   1.704   11.9  u_frontend.u_table_high.u_macro     11.92   10.17
    VDD  stretch   31.996  37.601   1.548   10.8  u_frontend.u_table_high.u_macro     10.84    9.58
    VDD  stretch   29.996  37.601   1.542   10.8  u_frontend.u_table_high.u_macro     10.79    9.53
    VDD  stretch   27.996  37.601   1.540   10.8  u_frontend.u_table_high.u_macro     10.78    9.50
    VDD  edge      47.196  37.601   1.521   10.6  u_frontend.u_table_high.u_macro     10.65   10.12
    VDD  edge      25.196  37.399   1.429   10.0  u_frontend.u_table_high.u_macro     10.00    9.39
    VDD  edge      25.196  37.601   1.427   9.99  u_frontend.u_table_high.u_macro      9.99    9.37
    VDD  stretch   25.996  37.601   1.427   9.99  u_frontend.u_table_high.u_macro      9.99    9.37
    VDD  plane      0.000  25.000   1.034   7.23  u_frontend.u_table_low.u_macro       6.65    7.23
    VDD  edge      47.196  38.001   0.971   6.79  u_index.g_way[0].u_ram.u_macro       5.71    6.26
    VDD  plane     25.000  25.000   0.957    6.7  u_replay.u_history.g_bank[3].u_sram.u_macro    6.40    5.77
    VDD  plane     25.000   0.000   0.859   6.01  u_replay.u_history.g_bank[3].u_sram.u_macro    4.70    4.13
    VDD  plane      0.000   0.000   0.807   5.65  u_frontend.u_table_low.u_macro       4.66    5.65
    VSS  edge      24.796  12.399   2.307   16.1  u_frontend.u_table_high.u_macro     16.15   13.58
    VSS  edge      24.796  12.601   2.306   16.1  u_frontend.u_table_high.u_macro     16.14   13.58
    VSS  stretch   23.996  12.601   2.306   16.1  u_frontend.u_table_high.u_macro     16.14   13.58
    VSS  stretch   21.996  12.601   2.072   14.5  u_frontend.u_table_high.u_macro     14.50   12.05
    VSS  stretch   19.996  12.601   2.063   14.4  u_frontend.u_table_high.u_macro     14.44   11.98
    VSS  stretch   17.996  12.601   2.061   14.4  u_frontend.u_table_high.u_macro     14.43   11.97
    VSS  edge      24.796  13.001   2.050   14.3  u_frontend.u_table_high.u_macro     14.35   11.36
    VSS  plane     25.000   0.000   2.005   14.0  u_frontend.u_table_high.u_macro     14.03   10.97
    VSS  plane     25.000  25.000   1.964   13.7  u_frontend.u_table_high.u_macro     13.75   10.58
    VSS  stretch   15.996  12.601   1.836   12.9  u_frontend.u_table_high.u_macro     12.86   10.61
    VSS  stretch   13.996  12.601   1.830   12.8  u_frontend.u_table_high.u_macro     12.81   10.55
    VSS  stretch   11.996  12.601   1.828   12.8  u_frontend.u_table_high.u_macro     12.80   10.54
    VSS  stretch    9.996  12.601   1.639   11.5  u_frontend.u_table_high.u_macro     11.47    9.67
    VSS  stretch    7.996  12.601   1.632   11.4  u_frontend.u_table_high.u_macro     11.43    9.61
    VSS  stretch    5.996  12.601   1.631   11.4  u_frontend.u_table_high.u_macro     11.42    9.60
    VSS  edge       3.196  12.601   1.481   10.4  u_frontend.u_table_high.u_macro     10.37    9.26
    VSS  edge       3.196  12.399   1.481   10.4  u_frontend.u_table_high.u_macro     10.37    9.25
    VSS  stretch    3.996  12.601   1.481   10.4  u_frontend.u_table_high.u_macro     10.37    9.26
    VSS  edge      25.196  12.601   1.476   10.3  u_frontend.u_table_high.u_macro     10.33   10.14
    VSS  edge      25.196  13.001   1.073   7.51  u_frontend.u_table_low.u_macro       6.53    7.51
    VSS  plane      0.000   0.000   0.921   6.45  u_frontend.u_table_high.u_macro      6.45    4.80
    VSS  plane      0.000  25.000   0.868   6.07  u_frontend.u_table_high.u_macro      6.07    4.38

