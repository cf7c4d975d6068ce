ECO trial at placement
======================

The later floorplan revision moves the request port (pf_valid, pf_data and pf_credit, 52 pins)
to the west part of the south edge and tightens the request outputs to 0.647 ns, while the port
registers stay at the east edge. The base keeps a corridor under 60% density from those
registers to the south-west for the buffers that the revision needs. This trial, run by
flow/eco_trial.tcl (make eco-trial) on the base placement, checks that the budget closes before
the outline is frozen.

The trial holds the 51 port registers in place, spreads the 52 pins over 2 to 83 um of the
south edge on M5, and sets the output delay to 647 ps from the mean clock arrival. It then runs
repair_design, and repair_timing with buffering alone. Clocks are ideal, as at placement.

The base placement is place_3, the synthesis of 23:14 (38,647 cells), placed with setup WNS
+0.056 ns and the ECO corridor at 19.9% and 18.2% density.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst request output slack (ns)
   * - Pins at the east edge, 0.647 ns budget
     - +0.207
   * - Pins moved, wires unbuffered
     - -0.257
   * - After repair_design (43 buffers, 41 cells resized)
     - +0.030
   * - After buffering repair (243 more buffers)
     - +0.093

The credit input, now also at the south-west, keeps +0.281 ns of its 0.530 ns budget. The trial
added 287 instances, 0.61% of the design, against the 3% that the revision allows, and the
design's worst slack stays at +0.056 ns. The worst request outputs after the trial::

    pf_data[27] (output)    494.00  401.20   92.80 (MET)
    pf_data[28] (output)    494.00  398.35   95.65 (MET)
    pf_data[29] (output)    494.00  397.16   96.84 (MET)

Not checked: the trial runs before the clock tree, so the frozen tree's skew at the port
registers, hold on the new buffers and the routed wires are left to the revision's own rounds.
Whether the buffers stayed inside the corridor was not measured.
