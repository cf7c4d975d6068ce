Metal-only revision, round 2: spare buffers on the long nets
============================================================

Round 2 runs on round 1's routed database (runs/eco3_1.rst) of the layout of commit 3e32703,
built in the working tree at four threads, and its result is the revision's final layout
(``make eco3``, build/eco3/6_final.*).

eco3/plan_repair.py gives each rewired net longer than 50 um the unused spare
buffer nearest its driver, which takes the loads more than 20 um away, and round 2 routes the 9
nets that this touches. It clears the misses. The global router reported 4 overflowed edges in
both rounds, the same 4 as the functional revision's own round; the detailed router left no
violation.

Spares used in round 2: spare_07_4_buf, spare_04_3_buf and spare_02_3_buf (BUFx4), 5.4, 2.5 and
15.2 um from the drivers of the bit's QN net, its next-state net and the write data copy
``net1117``. With round 1's nine the revision uses 12 spares. Timing on our extraction after
round 2: setup 0 of 23,973 endpoints failing at SS (+25.2 ps) and FF (+296.8 ps), hold 0 of
23,330 at SS (+41.3 ps) and FF (+11.7 ps), no slew, capacitance or fanout miss, no router
violation.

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

* With the bit stored itself the proof was still INCONCLUSIVE, with the same message as in
  round 1. Named for the proof as synthesis names the register (``--rename`` in a copy of the
  netlist) it proved EQUIVALENT in about a minute; the layout keeps the spare's name.
* Sign-off's frozen check counts every V1 via (written in the DEF on M1) as M1 wiring, so
  ``layer/M1`` fails on the 23 nets with new or moved V1 landings, although no M1 wire changed
  and the merged M1 mask is identical. It stands in signoff/pending as a 'tool:' row, with the
  mask comparison above in its place (runs/signoff_3.rst).
