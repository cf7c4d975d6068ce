Metal-only revision, rounds 1 and 2: CTRL.TRIGGER_REPEAT from spare cells
==========================================================================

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
320 ps). eco3/plan_repair.py then gives each rewired net longer than 50 um the unused spare
buffer nearest its driver, which takes the loads more than 20 um away, and round 2 routes the 9
nets that this touches. It clears the misses. The global router reported 4 overflowed edges in
both rounds, the same 4 as the functional revision's own round; the detailed router left no
violation.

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

Wiring and masks
----------------

eco3/compare_wiring.py compares the two final DEFs net by net: 24 nets changed their wiring, all
on M2 to M5 and V1 to V4, and no other net moved. Lengths in um, before and after:

.. list-table::
   :header-rows: 1

   * - Net
     - Length
     - Net
     - Length
   * - eco3_trigger_repeat_n (bit, QN)
     - 4.4
     - eco3_trigger_repeat_n_far
     - 106.5
   * - eco3_trigger_repeat_next
     - 2.3
     - eco3_trigger_repeat_next_far
     - 101.0
   * - eco3_trigger_pass
     - 9.7
     - eco3_issue_trig
     - 3.9
   * - eco3_read_low
     - 19.7
     - eco3_read_select_n, eco3_read_low_n
     - 2.8, 0.9
   * - eco3_hold, eco3_write_mux_n
     - 1.0, 0.8
     - net1117_far
     - 52.8
   * - write enable ``_32338_``
     - 1.3 to 34.5
     - wdata ``net1117``
     - 27.7 to 39.4
   * - read select ``_40744_``, ``_27976_``
     - 21.5 to 44.6, 9.0 to 32.7
     - ``_40810_``, reset ``net4530``
     - 20.1 to 23.4, 12.0 to 18.7
   * - ``issue_trig`` QN ``eco2_net_949``
     - 25.5 to 37.4
     - scan hop ``_10200_``, enable ``net2310``
     - 6.7 to 5.3, 20.2 to 20.3
   * - tie nets spare_02_3_low, spare_04_3_low, spare_07_4_low
     - 6.9, 6.9 to 6.5, 6.7 to 4.6
     -
     -

``make eco3-masks`` merges each layer of the two GDS files and compares them::

    M1 unchanged
    V1 changed, 111 shapes, 0.5754 um2 of difference
    M2 changed, 306 shapes, 26.3071 um2 of difference
    ...
    M5 changed, 144 shapes, 31.8336 um2 of difference
    V5 unchanged ... M9 unchanged
    masks changed: V1 M2 V2 M3 V3 M4 V4 M5
    held masks changed: none

The change costs the eight masks V1, M2, V2, M3, V3, M4, V4 and M5. The check was seen to fail on
a bad input: the floorplan revision's GDS against the functional revision's, whose new cells and
routes change the lower and upper layers, stops with "held masks changed: M1 V5 M6 V6 M7".

The picture (``make eco3-summary-picture``, runs/pictures/eco3_final.png) outlines the 39 spare
groups and marks the 12 used spares in red.

.. image:: pictures/eco3_final.png
   :width: 480

Equivalence
-----------

``make eco3-equiv`` proves the final netlist equal to the RTL with both patches (EQUIVALENT,
exit 0, certificate accepted), and ``make eco3-equiv-eco2`` finds it different from the
functional revision's patched RTL (NOT-EQUIVALENT, exit 1), so the change is in the layout.

Attempts that failed
--------------------

* The first plan stored the bit inverted, so that the flop's QN was the bit. The proof ended
  INCONCLUSIVE (exit 2): "no relation between the registers was found", with the golden's
  register and ``spare_07_4_flop`` listed without a partner. The plan now stores the bit itself.
* With the bit stored itself the proof was still INCONCLUSIVE, with the same message. Named for
  the proof as synthesis names the register (``--rename`` in a copy of the netlist) it proved
  EQUIVALENT in about a minute; the layout keeps the spare's name.
* Round 1 left the five slew misses above, which round 2 mends.
* Sign-off's frozen check counts every V1 via (written in the DEF on M1) as M1 wiring, so
  ``layer/M1`` fails on the 23 nets with new or moved V1 landings, although no M1 wire changed
  and the merged M1 mask is identical. It stands in signoff/pending as a 'tool:' row, with the
  mask comparison above in its place.
