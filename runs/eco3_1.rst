Metal-only revision, round 1: CTRL.TRIGGER_REPEAT from spare cells
===================================================================

The metal-only revision ``quartzsite_tpf_eco3`` adds ``CTRL.TRIGGER_REPEAT`` (specification,
section Metal-only revision). Its RTL, model and test change is eco3/trigger_repeat.patch, which
make applies after the functional revision's patch to a copy (build/eco3/src). The stages run on
the functional revision's final database (build/eco2/6_final.odb, rebuilt with the spare cells
of release 1.2) and write build/eco3/6_final.{odb,def,v,gds} (``make eco3``). Figures here are
from the layout of commit 3e32703, built in the working tree at four threads.

The change
----------

eco3/plan_change.py reads the functional revision's final DEF and finds the design nets that the
bit needs from named registers and the cells that drive them, each checked by its driver's type:
the ``CTRL`` write enable from the OA33 in front of ``cfg_enable``, the write data from a buffered
copy of ``u_bridge.wdata[2]``, the synchronous reset from a copy of the core reset synchronizer's
output, the read select of ``CTRL`` from two AND2 of the inverted address bits, the low input of
``rdata[2]``'s inverter, and ``issue_trig``'s QN where it enters the AND2 ahead of the drop. It
takes the spare group nearest that AND2 for the register and the group nearest the register block
for the read and write logic, and stops if a net that it would rewire has any wire on M1, M6 and
above, or V5 and above. The flop holds the bit itself (its QN is the inverse), because the proof
pairs registers of equal polarity.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Type
     - Function
   * - spare_07_4_flop
     - SDFHx1
     - the bit, on the ungated core_clk leaf that it had in the base; scan chain 12 between
       ``u_replay.u_filter.entry_line[282]`` and ``[293]``, SE from that hop's enable net
   * - spare_07_4_inv, spare_07_4_nand2_a
     - INVx2, NAND2x1
     - ``!(issue_trig && !bit)`` into the AND2 in place of ``issue_trig``'s QN
   * - spare_04_3_nor2_a, spare_04_3_aoi21, spare_04_3_nor2_b
     - NOR2x1, AOI21x1, NOR2x1
     - next state ``!rst && (write ? wdata[2] : bit)``
   * - spare_04_3_nand2_a, spare_04_3_oai21, spare_04_3_inv
     - NAND2x1, OAI21x1, INVx2
     - read-back: the input of ``rdata[2]``'s inverter low also when ``CTRL`` is read with the bit
       set
   * - spare_07_4_buf, spare_04_3_buf, spare_02_3_buf
     - BUFx4
     - round 2: drive of the three nets longer than 50 um

Round 1 (eco3/round.tcl) moves 31 pins between nets, routes the 20 nets that they touch with
``set_net_routing -layers M2-M5``, and leaves every cell, fill included, where and what it was
(0 of 128,507 instances changed). On our extraction of the routed wires it met setup and hold,
but left five slew misses at SS on the bit's QN net (105 um from an SDFHx1, 324 to 335 ps against
320 ps).

Wire lengths after round 1 (um), from eco3/compare_wiring.py against the functional revision:
the bit's QN ``eco3_trigger_repeat_n`` 104.9 and its next state ``eco3_trigger_repeat_next``
101.9, ``eco3_trigger_pass`` 9.7, ``eco3_issue_trig`` 3.9, ``eco3_read_low`` 19.7,
``eco3_read_select_n`` 2.8, ``eco3_read_low_n`` 0.9, ``eco3_hold`` 1.0, ``eco3_write_mux_n`` 0.8;
the design nets that gained or lost a pin: write data ``net1117`` 27.7 to 74.7, write enable
``_32338_`` 1.3 to 34.5, read select ``_40744_`` 21.5 to 44.6 and ``_27976_`` 9.0 to 32.7,
``_40810_`` 20.1 to 23.4, ``issue_trig``'s QN 25.5 to 37.4, reset ``net4530`` 12.0 to 18.7, scan
hop ``_10200_`` 6.7 to 5.3, scan enable ``net2310`` 20.2 to 20.3, tie nets 6.9 to 6.1 and 6.7 to
4.6. These 20 nets are all that changed, on M2 to M5 and V1 to V4.

The timing of both rounds is in the table below; round 2 is runs/eco3_2.rst.

.. list-table:: Timing on our extraction (failing endpoints of those analysed, WNS)
   :header-rows: 1

   * - Check
     - Functional revision
     - Round 1
     - Round 2
   * - Setup, SS
     - 0 of 23,970, +25.6 ps
     - 0 of 23,973, +25.3 ps
     - 0 of 23,973, +25.2 ps
   * - Setup, FF
     - 0 of 23,970, +296.8 ps
     - 0 of 23,973, +296.8 ps
     - 0 of 23,973, +296.8 ps
   * - Hold, SS
     - 0 of 23,328, +41.3 ps
     - 0 of 23,330, +41.2 ps
     - 0 of 23,330, +41.3 ps
   * - Hold, FF
     - 0 of 23,328, +11.7 ps
     - 0 of 23,330, +11.7 ps
     - 0 of 23,330, +11.7 ps
   * - Slew, capacitance, fanout misses
     - 0, 0, 0
     - 5, 0, 0
     - 0, 0, 0
   * - Router violations
     - 0
     - 0
     - 0

Attempts that failed
--------------------

* Round 1 left the five slew misses above, which round 2 mends (runs/eco3_2.rst).
* The first plan stored the bit inverted, so that the flop's QN was the bit. The proof of the
  round's netlist ended INCONCLUSIVE (exit 2): "no relation between the registers was found",
  with the golden's register and ``spare_07_4_flop`` listed without a partner. The plan now
  stores the bit itself, as the proof pairs registers of equal polarity.
