Clock tree on the first full placement
======================================

This run builds the clock tree on the placement of 41,830 cells and twelve SRAMs (40-entry
filter, the flow's placement settings of place_3). The tree uses LVT BUFx12, BUFx16f and BUFx24
buffers, clock wires priced on M5 and a skew bound of 40 ps. The SDC is read again once the tree
stands, so that the port budgets count from the registers' mean arrival, and setup and hold are
then repaired with the SS and FF views loaded together.

SRAM clock pins
---------------

We first took the fourteen SRAM clock pins (ten ``clk``, and ``rclk`` and ``wclk`` of both register
files) off core_clk before the tree and hung each on the nearest leaf afterwards. On a scratch
placement the nearest leaves of the index ways turned out to sit behind clock gates, which would
have gated the SRAM clocks, so that attempt was dropped. Left on core_clk, the tree builder gives
each SRAM a leaf buffer of its own on a branch of the register tree and balances it with the
registers. The stage now checks that each SRAM clock pin is reached from core_clk through buffers
alone and lies within the skew bound of the registers' mean::

    u_chain.g_way[0].u_ram.u_macro/clk on clknet_leaf_125_core_clk: -12.6 ps from the registers' mean at slow
    u_index.g_way[1].u_ram.u_macro/clk on clknet_leaf_85_core_clk: +10.9 ps from the registers' mean at slow
    u_frontend.u_table_high.u_macro/wclk on clknet_leaf_89_core_clk: +10.6 ps from the registers' mean at fast

Hold cells
----------

About 1,300 endpoints miss the 10 ps hold margin after the tree. Most are scan hops from one
flop's QN straight into its neighbour's SI, where the 5% early and late derates on about 230 ps of
clock latency outweigh the hop. The platform bars the HB delay cells along with every ``xp``
cell. Freeing the RVT ones for hold repair took the hold cells of the preceding placement from
1,387 buffers to 1,204 cells, 992 of them HB1xp67. Leaving all hold repair to the global route
gave 3,144 cells in one pass against 3,358 in two, and an overflow edge, so both passes stay.

SLVT recovery swapped 1,083 SLVT cells from placement repair back to LVT with no loss of setup
(32.5 ps before and after), which brings the share from 2.71% to 0.12%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimated wires)
     - Final layout (extracted)
     - Sign-off
   * - core_clk skew, SS / TT / FF (ps)
     - 23.8 (tree builder, SS)
     - 28.0 / 21.7 / 20.3
     - 26.6
   * - Mean latency, SS (ps)
     - 244
     - 226
     - 226
   * - Setup WNS, SS (ps)
     - +32.5
     - +31.0
     - +35.9
   * - Hold WNS, FF (ps)
     - +9.8
     - +6.8
     - +4.3
   * - Clock buffers
     - 453
     -
     -
   * - Hold cells
     - 1,439
     - 3,363
     -
   * - SLVT share
     - 0.12%
     - 0.14%
     -

The skew figures of the final layout come from the project's skew script over all 10,323 sinks,
the SRAM pins within 11 ps of the mean at every corner. Sign-off's clocks check passes with a
clock slew of 33.9 ps and a port register spread of 12.4 ps.

Not checked here: the clock tree on the 48-entry filter netlist, which was not placed yet.
