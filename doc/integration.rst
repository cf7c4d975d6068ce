Integration
===========

``quartzsite_tpf`` sits beside one core's L2 controller. It takes the L2's
access records on the west edge, sends prefetch requests to the L2's request
queue on the east edge, and is configured over AHB-Lite from the north edge.
This page lists what the chip must provide for the block to meet
:doc:`specification`. Port behaviour is in :doc:`interface`.

L2 request queue
----------------

The L2 must return one credit on ``pf_credit`` for every request, at most 6
``core_clk`` cycles after the cycle in which that request's ``pf_valid`` was
high, measured at the block's pins. The block counts a returned credit two
cycles later, so a credit goes round a loop of at most 8 cycles, which is what
8 credits need for one request a cycle. A later return costs throughput: at 7
cycles the block sends at most 8 requests in 9 cycles. The L2 must never
return more credits than it has received, and it must drop the credits of
requests sent before a core reset (its request queue is reset by ``core_rst_n`` too).

The L2 sends each prefetched line's feedback on ``fb_*`` with the stream
number from the request (``pf_data[9:3]``), used = 1 when a demand access
hits the line and used = 0 when the line is evicted unused. Feedback may come
any time later. Training records must mark hits on prefetched lines with both
hit and prefetch hit set, because those confirm requests.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``train_valid``, ``train_ready``, ``train_data[63:0]``, ``fb_valid``,
       ``fb_data[47:0]``
   * - East
     - ``pf_valid``, ``pf_data[49:0]``, ``pf_credit``
   * - North
     - ``ahb_*``, ``core_clk`` (centre), ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - South
     - none in the base; the west 85 um is kept free of macros for the later
       revision

Port budgets are in :doc:`specification` and count from the mean clock
arrival at the port registers. Drivers are taken as BUFx4_ASAP7_75t_R and
loads as 10 fF.

Later revision of the request port
----------------------------------

The next top-level floorplan moves the request port (``pf_valid``,
``pf_data[49:0]`` and ``pf_credit``, 52 pins) from the east edge to the west
half of the south edge, next to the L2 request queue. It tightens the request
output budget from 0.470 to 0.647 ns and the training input budget from 0.530
to 0.612 ns. The clock tree, macros, outline and every other pin stay as they
are, and at most 3% of instances change.

The base is built for it. Its constraints already use 0.612 ns on the
training inputs, the port registers stand alone, and a corridor from the east
port registers to the south-west pin site is kept under 60% placement
density. The port registers stay where they are in the later revision,
because a register moved 240 um from its frozen clock leaf gains about 160 ps
of clock latency. The buffered route of about 240 um leaves about 150 ps of
the 0.647 ns budget (1.176 - 0.647 - 0.035 ns, less about 70 ps of clock to
output and 190 ps of route with 5% OCV). Both revisions are delivered, the
later one as ``quartzsite_tpf_eco``.

Routing and power
-----------------

The block leaves one third of the M7 tracks to the L2 fill buses that cross
it: a band of 64 tracks in every 192 (4.096 um in every 12.288 um) over the
full height. The block's own routing and its power vias stay out of these
bands, and the chip may route anything in them. M8 and M9 carry the block's
power, with its supply pins on M9.

Static IR drop was analysed with each rail fed from the chip's bumps, assumed
as an array at a 50 um pitch for each rail, with 16 um pads over the block.
If the chip's bump map over the block is sparser, the analysis must be
repeated. The block's limit is 3% per rail from the bumps to its cells. The
drop above the bumps belongs to the chip's share, because drops at the two
levels add.

Resets
------

Both resets are asynchronous active-low pins, synchronized inside the block,
and both clocks must run while they are low.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Rule
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Also resets the L2 request queue. After it rises, ``train_ready``
       stays low for the 256-cycle sweep, until the 259th ``core_clk`` edge,
       and the
       records and accesses offered meanwhile are refused (AHB accesses get
       ERROR). It may be given alone.
   * - ``fabric_rst_n``
     - the longer of 4 ``fabric_clk`` cycles and 1 ``fabric_clk`` + 5
       ``core_clk`` cycles
     - Normally the AHB bus reset. Given alone, it loses the response of an
       access that was open, and the bridge waits for the core side's
       acknowledge to fall before it takes the next access.

Either reset may be given alone or both together, in any order. The
registers keep their values through a fabric reset alone.

Scan
----

``scan_en`` high selects the shift mode, with both clocks at 10 ns and 3.0 ns
of budget on every port. There are 16 chains: ``scan_in[14:0]`` to
``scan_out[14:0]`` in the ``core_clk`` domain and ``scan_in[15]`` to
``scan_out[15]`` in the ``fabric_clk`` domain, so each chain is shifted by its
own clock. ``scan_en`` is also the test enable of every clock gate. Both reset
pins must be held high while shifting. In the functional mode ``scan_in`` and
``scan_out`` have 0.530 and 0.470 ns.
