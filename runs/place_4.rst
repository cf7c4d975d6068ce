Placement with a 48-entry filter
================================

The issue filter grew from 40 to the largest allowed 48 entries, since the first synthesis fell
short of the planned cell count. This run places that RTL (synthesis of the same checkout,
39,422 cells, 10,725 flip-flops, 6,405 um2 of standard cells) in the outline fixed from the
first synthesis, with the flow's settings unchanged.

.. image:: place_4/placement.png

.. list-table::
   :header-rows: 1

   * - Figure
     - place_3 (40 entries)
     - place_4 (48 entries)
   * - Cells, without taps
     - 41,830
     - 43,116
   * - Cell area (um2)
     - 7,261.9
     - 7,498.5
   * - Utilization at the floorplan, with scan
     - 52.9%
     - 53.4%
   * - Setup WNS, SS, ideal clocks (ns)
     - +0.056
     - +0.053
   * - First-route overflow (tracks)
     - 428
     - 792
   * - Tightest spot, die over 100%
     - 118%, 0.1%
     - 107%, 0.1%
   * - Core scan chains (flops)
     - 687 to 688
     - 709 to 710

The worst endpoints are again the replay contexts' buffer state, fed across contexts, and the
history bank addresses::

    u_replay.g_ctx[6].u_context.buf_state[0]                  53.09 (MET)
    u_replay.g_ctx[4].u_context.buf_state[0]                  56.95 (MET)
    u_replay.g_ctx[6].u_context.slot[1]                       57.96 (MET)
    u_replay.g_ctx[1].u_context.buf_state[0]                  59.62 (MET)
    u_replay.u_history.g_bank[0].u_sram.u_macro/addr_in[1]    65.47 (MET)

The equivalence checker proved the placed netlist, with its scan flops, chains and timing
repairs, equal to the RTL, holding scan_en at 0 and leaving scan_out aside::

    Verdict: EQUIVALENT (exit 0)

The floorplan check passes (1,094 items). The global route ends without overflow, with M6 at
17.7% and M7 at 7.0% of their tracks.

The early sign-off run on this placement ends with its best verdict::

    PASS  placement    2 of 2 items passed, 10 s
    PASS  sdc          21 of 21 items passed, 195 s
    SIGNOFF PARTIAL quartzsite_tpf (not signed off): 5 passed

Not checked: clock tree, hold repair, routing, static IR drop.
