Pin channels held free
======================

In the first placement the tightest spot of the global route was the pin channel between the
last two history banks, at 114% of what detailed routing can fill. The placer had filled the
south row's channels with replay logic, so their mouths carried both that logic's wires and the
SRAM pins' wires, and the hold buffers that the SRAM inputs will need after the clock tree
(about five an input, some 1,400 in each history channel) would have found little room there.

The placement now puts a partial blockage over each of the six pin channels while the global
placer runs, and removes it before detailed placement, as it does for the ECO corridor. We
compared three limits on one netlist (the synthesis of 23:03, 38,565 cells), everything else
equal.

.. list-table::
   :header-rows: 1

   * - Channel limit
     - Setup WNS (ns)
     - Cell area (um2)
     - Tightest spot
     - Die over 100%
     - Channel density
   * - none
     - +0.091
     - 7,312.6
     - 116%, history channel
     - 1.8%
     - 6 to 50%
   * - 60%
     - +0.066
     - 7,258.1
     - 104%, logic band
     - 0.0%
     - 2 to 21%
   * - 40%
     - +0.057
     - 7,261.0
     - 102%, logic band
     - 0.0%
     - 2 to 10%

The placer keeps a channel far below the limit that it is given, because the blockage also
lowers the density that it aims at nearby. A limit of 60% already clears the channel mouths, and
40% only costs more slack, so 60% is kept. It costs 25 ps of setup slack, because the replay
logic that the channels held moves out into the band above. The worst path is now one of 21
logic levels from one replay context to another (context 2's word to context 3's buffer state),
and it still keeps 66 ps::

    u_replay.g_ctx[3].u_context.buf_state[2]  65.70 (MET)
    u_regs.counts[255]                        69.37 (MET)
    u_regs.counts[511]                        71.33 (MET)

.. image:: place_2/placement.png

The picture is drawn from the placed DEF by scripts/layout_picture.py. With the channels held,
M6 use falls from 20.5% to 17.1% of its tracks, and the ECO corridor stays at 20.0% along the
band and 15.5% beside the chain ways. The floorplan check passes (1,078 items), and two runs
of the same inputs gave the same DEF byte for byte.

Not checked: the hold buffers themselves come with the clock tree, so the room that they need is
judged from the channel density alone.
