Placement of the first synthesis
================================

This is the first run of the whole flow through placement, on the netlist of the first
synthesis (37,569 cells, 10,349 flip-flops, 6,106 um2 of standard cells). The outline was
derived from that netlist at 52% and comes to 230.4 by 143.9 um.

.. image:: place_1/placement.png

The picture is drawn from the placed DEF by scripts/layout_picture.py (make layout-picture). It
shows cell density in grey, the macros in blue with their pin edges in yellow, the
west (green), east (orange) and north (red) pins, core_clk in white at the middle of the north
edge, and the M7 bands as purple marks above and below the die. The south-west stays empty for
the later request pins, and the channels of the south row fill with the replay logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without taps
     - 41,338 (4,851 taps)
   * - Cell area
     - 7,148.5 um2
   * - Utilization (cells, taps and macros over the core)
     - 52.5% at the floorplan, 53.3% after repair
   * - Setup WNS and TNS, SS, ideal clocks, 35 ps uncertainty, 5% derates
     - +0.096 ns, 0 ns
   * - Hold WNS, ideal clocks, before any hold repair
     - -0.007 ns
   * - Global route overflow, after its extra iterations
     - 0
   * - Scan chains
     - 15 of 684 or 685 core_clk flops, one of 88 fabric_clk flops
   * - ECO corridor density
     - 17.2% along the band, 17.7% beside the chain ways

The ten worst setup endpoints are all in the replay engine::

    u_replay.g_ctx[0].u_context.buf_state[0]  from rd_bank[1]    96.45 (MET)
    u_replay.g_ctx[5].u_context.buf_state[0]  from rd_bank[0]   115.00 (MET)
    u_replay.g_ctx[0].u_context.buf_state[2]  from rd_bank[1]   118.67 (MET)
    u_replay.g_ctx[5].u_context.buf_state[2]  from rd_bank[0]   119.30 (MET)
    u_replay.g_ctx[4].u_context.buf_state[0]  from rd_bank[0]   120.44 (MET)
    u_replay.u_arbiter.issue_line[2]          from g_ctx[0] gen 120.92 (MET)
    u_replay.u_arbiter.issue_line[17]         from g_ctx[0] gen 121.49 (MET)
    u_replay.u_arbiter.issue_line[7]          from g_ctx[0] gen 125.85 (MET)
    u_replay.g_ctx[7].u_context.buf_state[0]  from rd_bank[0]   126.90 (MET)
    u_replay.g_ctx[6].u_context.buf_state[0]  from rd_bank[1]   127.41 (MET)

These are the history read selection into each context and the issue arbiter's line selection,
the two convergences that the plan names as risks. Both keep about 0.1 ns at this stage.

The global route uses 12.9% of the tracks overall, with M6 the fullest at 18.7%, from the
west-to-east traffic across the macro field. M7 keeps 538,146 of its 829,952 tracks after the
bands and uses 6.4% of them. The tightest spot is the pin channel between the last two history
banks (114% of what detailed routing can fill), and 1.1% of the die is over 100%::

    [INFO GRT-9011] Tightest area (208.6, 28.5) (210.9, 30.8) um: 114% of what detailed routing can fill; 1.1% of the die is above 100%.

Not checked
-----------

The clock tree, hold repair and routing are later stages, so hold and congestion are estimates.
The constraint check at placement lists every scan enable pin and the D pins of the two reset
synchronizers' first stages as unconstrained endpoints, because scan_en and the reset pins carry
a set_max_delay but no input delay in the flow constraints. The ECO trial, with the request pins
moved to the south-west and the 52 nets buffered along the corridor, has not been run yet.
