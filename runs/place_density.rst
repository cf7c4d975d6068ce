Placement density
=================

The standard cells take about 35% of the free rows, so the global placer's target density
decides how tightly each unit's logic packs rather than whether it fits. We placed two netlists
at targets of 0.5, 0.6 and 0.7, with everything else as in place_2 (pin channels held to 60%).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Density
     - Setup WNS (ns)
     - Wire (um)
     - First-route overflow (tracks)
     - Tightest spot
     - Die over 100%
   * - synthesis of 23:14
     - 0.5
     - +0.052
     - 524,019
     - 491
     - 102%
     - 0.0%
   * - synthesis of 23:14
     - 0.6
     - +0.056
     - 506,579
     - 428
     - 118%
     - 0.1%
   * - synthesis of 23:14
     - 0.7
     - +0.113
     - 499,059
     - 849
     - 110%
     - 0.3%
   * - synthesis of 23:03
     - 0.6
     - +0.066
     -
     -
     - 104%
     - 0.0%
   * - synthesis of 23:03
     - 0.7
     - +0.052
     - 494,636
     -
     - 113%
     - 0.3%

At 0.7 the later netlist gained 57 ps and the earlier one lost 14 ps, so the density does not
move setup slack by more than the spread between two draws. It does move congestion: 0.7 doubles
the overflow of the first routes and leaves 0.3% of the die over what detailed routing can
fill, before the clock tree and the hold buffers add their cells. 0.5 lengthens the wire by 3%
and gains nothing. The target stays at 0.6.

Every run closed its global route without overflow, and all kept setup TNS at zero.
