Integration
===========

``quartzsite_tpf`` sits beside one core's L2 controller. It takes the L2's
access records on the west edge, sends prefetch requests to the L2's request
queue, and is configured over AHB-Lite from the north edge. It comes in four
levels, all of release 1.7, which is a new mask set for every level: its RTL
repairs four faults of the replay and reset logic and every level was laid out
again, so release 1.7 shares no base layer with the earlier releases.

* the base revision ``quartzsite_tpf`` (release 1.0), with the request port on
  the east edge;
* the floorplan revision ``quartzsite_tpf_eco`` (release 1.0), with the same
  logic and the request port on the west half of the south edge, next to the
  L2 request queue of the next top-level floorplan;
* the functional revision ``quartzsite_tpf_eco2`` (release 1.1), made from the
  floorplan revision's routed layout, with its pins, outline, macros and clock
  tree. It adds one replay rule: a context drops a position of its trigger
  word that repeats the trigger line, so no padded trigger word sends a
  request for the line that the demand miss is already fetching
  (:doc:`interface`, section Trigger-line drops in the functional revision).
  Its ports, pins, budgets and timing views otherwise equal the floorplan
  revision's; its scan chains hold nine more flip-flops.
* the metal-only revision ``quartzsite_tpf_eco3``, made from the functional
  revision's routed layout by a change of the masks V1, M2, V2, M3, V3, M4, V4
  and M5 alone, with spare cells. It adds ``CTRL.TRIGGER_REPEAT`` (bit 2,
  reset 0): at 0 the block behaves as the functional revision, and at 1 it
  sends the trigger-word positions as release 1.0 does. Every base layer and
  the masks M1, M6 to M9 and V5 to V8 equal the functional revision's, so
  silicon can take it as a metal fix. Chain 7 holds one more flip-flop.
  It is a metal fix of release 1.7's functional revision only. Silicon made
  from release 1.5's masks, which release 1.6 delivered again, takes the
  metal-only layout that commit b05e8b1 builds, and silicon made from release
  1.4's masks takes release 1.4's, which commit c77ff4c builds, with that
  release's bump placement requirement.

All four are the cell ``quartzsite_tpf`` in every view, so any of them drops
into the same instance. A fifth level, the 1 GHz speed grade
``quartzsite_tpf_1ghz``, is described in its own section below. A sixth, the
compact derivative ``quartzsite_tpf_compact``, has the metal-only revision's
function in a die 14% smaller and needs a top-level floorplan of its own
(section Compact derivative). The three
revisions fit the same top-level floorplan,
and the functional and metal-only revisions send fewer requests on padded
trigger words (the latter while its bit is 0), which the L2 sees only as
fewer credits spent. Software for the metal-only revision must write bit 2
of ``CTRL`` as it wants it on every ``CTRL`` write (:doc:`interface`, section
Registers). This page lists what the chip must provide for the block
to meet :doc:`specification`. Port behaviour is in :doc:`interface`.

Hand-off views
--------------

``make views`` writes the views of each level to a folder of its own:
``build/views/base``, ``eco``, ``eco2``, ``eco3``, ``1ghz`` and ``compact``
for the base, the floorplan, functional and metal-only revisions, the 1 GHz
grade and the compact derivative. Files carry the level's name
(``quartzsite_tpf``, ``quartzsite_tpf_eco`` and so on to
``quartzsite_tpf_compact``), and each level's spare list (``NAME_spares.csv`` and ``NAME_spares.txt``)
says where its spares stand and which it uses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``NAME.gds``
     - layout, with the SRAMs as empty cells of the kit's names
   * - ``NAME.lef``
     - abstract, with the M7 fill bands left open
   * - ``NAME_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, written in a session of its own
   * - ``NAME.v``
     - routed netlist
   * - ``NAME.spef``
     - parasitics, extracted as sign-off extracts them; one set serves every
       corner, because ASAP7 has one set of extraction rules
   * - ``NAME_func_SS.sdc`` and so on
     - constraints of each mode (``func``, ``shift``) at each corner, in
       ports and clocks alone (see Port budgets)

``make views`` ends with a read-back of every file (see Checking the views
below), and stops when it fails.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. The counts below are those of the abstracts that ``make views``
wrote.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Edge
     - Base
     - Revision
     - Ports
   * - West (M4)
     - 115
     - 115
     - ``train_valid``, ``train_ready``, ``train_data[63:0]``, ``fb_valid``,
       ``fb_data[47:0]``
   * - North (M5)
     - 123
     - 123
     - ``ahb_*``, ``core_clk`` (centre), ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - East (M4)
     - 52
     - none
     - ``pf_valid``, ``pf_data[49:0]``, ``pf_credit`` in the base
   * - South (M5)
     - none
     - 52
     - ``pf_valid``, ``pf_data[49:0]``, ``pf_credit`` in the revision, from
       x = 84.0 to 89.7 um measured from the west edge, in a window of 80.9
       to 92.9 um

L2 request queue
----------------

The L2 must return one credit on ``pf_credit`` for every request, at most 6
``core_clk`` cycles after the cycle in which that request's ``pf_valid`` was
high, measured at the block's pins. The block counts a returned credit two
cycles later, so a credit goes round a loop of at most 8 cycles, which is what
8 credits need for one request a cycle. A later return costs throughput: at 7
cycles the block sends at most 8 requests in 9 cycles. The L2 must never
return more credits than it has received, and it must drop the credits of
requests sent before a core reset (its request queue is reset by
``core_rst_n`` too). The move of the port changes none of this, because the
revision adds no register on the way.

The L2 sends each prefetched line's feedback on ``fb_*`` with the stream
number from the request (``pf_data[9:3]``), used = 1 when a demand access
hits the line and used = 0 when the line is evicted unused. Feedback may come
any time later. Training records must mark hits on prefetched lines with both
hit and prefetch hit set, because those confirm requests.

Port budgets
------------

A budget is the delay outside the block in the functional mode, counted from
the mean clock arrival at the block's registers. The training inputs are held
to the revision's 0.612 ns in both revisions, so the move changes only the
request outputs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Direction
     - Base (ns)
     - Revision (ns)
   * - ``train_valid``, ``train_data``
     - in
     - 0.612
     - 0.612
   * - ``train_ready``
     - out
     - 0.470
     - 0.470
   * - ``fb_valid``, ``fb_data``, ``pf_credit``
     - in
     - 0.530
     - 0.530
   * - ``pf_valid``, ``pf_data``
     - out
     - 0.470
     - 0.647
   * - ``ahb_*``
     - both
     - 1.0
     - 1.0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - in, out
     - 0.530, 0.470
     - 0.530, 0.470

Every hold budget is 0. In the shift mode every port has 3.0 ns each way
against the 10 ns clocks.

Sign-off counts each budget from the register whose clock arrival lies
nearest the mean at that corner, so the hand-off constraints hold one file
for each mode and corner. They name ports and clocks alone, and so fit any
netlist of the level. ``core_clk`` and ``fabric_clk`` are created on their
ports and propagated. Each budget is given against a virtual clock of the
real clock's period, ``core_clk_launch`` or ``fabric_clk_launch`` for the
inputs and ``core_clk_capture`` or ``fabric_clk_capture`` for the outputs,
with the real clock's uncertainty (35 ps setup, 8 ps hold). Their source
latencies are the early and late clock arrivals of that register, with the
block's 5% derates, at that corner.

The launch clock takes the early arrival as its early latency and the late one
as its late latency. The capture clock holds them the other way round.
Sign-off's reference register sets an output's setup check at its late arrival
and the hold check at its early one, while a timer takes a capture clock's
early latency for setup and its late one for hold. Source latency is used
because it counts whether or not a flow propagates the clock, where a network
latency counts only on an ideal clock. (The open timer of the read-back kept a
virtual clock's network latency too, with every clock propagated, but a timer
may drop it.) An integrator's timer then finds every port's setup and hold
slack as sign-off does, and the views' read-back shows it (see Checking the
views).

Here is the functional mode of the base at SS (``quartzsite_tpf_func_SS.sdc``).
The register nearest the mean ``core_clk`` arrival of 224.445 ps sees its
clock at 204.013 ps early and 244.877 ps late, so the file holds:

.. code-block:: tcl

   create_clock -name core_clk_launch -period 1176
   set_clock_latency -source -early 204.013 [get_clocks core_clk_launch]
   set_clock_latency -source -late 244.877 [get_clocks core_clk_launch]
   create_clock -name core_clk_capture -period 1176
   set_clock_latency -source -early 244.877 [get_clocks core_clk_capture]
   set_clock_latency -source -late 204.013 [get_clocks core_clk_capture]
   set_input_delay -clock core_clk_launch -max $train_input_delay $train_inputs
   set_output_delay -clock core_clk_capture -max $request_output_delay $request_outputs

The training input ``train_valid`` (612 ps) launches at 244.877 + 612 =
856.877 ps for setup and at 204.013 ps for hold. The request output
``pf_valid`` (470 ps) must arrive by 1,176 + 244.877 - 35 - 470 = 915.877 ps
for setup, and no earlier than 204.013 + 8 = 212.013 ps for hold. The open
timer gives these slacks with the hand-off file, and with the mode file as
sign-off reads it, on the same netlist and SPEF (``make views-base`` in the
clean-clone run of release 1.7, runs/release_8.rst, ``handoff_slack_func_SS.txt``
and ``signoff_slack_func_SS.txt`` of ``build/views/base/work``):

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Setup slack, hand-off / sign-off (ps)
     - Hold slack, hand-off / sign-off (ps)
   * - ``train_valid`` (in)
     - 612
     - +159.921 / +159.921
     - +160.690 / +160.690
   * - ``pf_valid`` (out)
     - 470
     - +438.522 / +438.523
     - +182.137 / +182.137

The two timings round their reports to 0.001 ps, hence the one difference.
With the capture clock's latencies the other way round, every ``core_clk``
output would read 40.864 ps (the late less the early arrival) worse than
sign-off, in setup and in hold.

The mean arrivals of the base (the same run) are:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 224.4
     - 166.6
     - 134.8
   * - ``fabric_clk``
     - 77.2
     - 55.7
     - 44.0

The revisions' clock trees are the base's. The ``core_clk`` means are 224.6,
166.7 and 134.8 ps on the floorplan revision and 225.1, 167.0 and 135.1 ps
on the functional and metal-only revisions, and the ``fabric_clk`` means are
the base's.

Timing models
-------------

The models hold the block's own delays only. They are written from the
functional mode without the port driving cells and without the block's
derates, and each corner's model in a session of its own, so that the fast
model does not take the slow corner's clock-to-output. The top must apply:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What
     - Value
   * - Derates
     - 5% on-chip variation on every arc of the model, as on its own cells:
       early 0.95 and late 1.05, on cell and net delays
   * - Drivers
     - the top's own cells; the block was closed with BUFx4_ASAP7_75t_R on
       every input, the clocks included
   * - Loads
     - the top's own wires and pins; the block was closed with 10 fF on every
       output
   * - Clock uncertainty
     - the top's own on the port arcs, which hold none; the block was closed
       with 35 ps setup and 8 ps hold, and the models' minimum periods
       include the 35 ps (1.086 ns for ``core_clk`` and 0.542 ns for
       ``fabric_clk`` at SS in the base)

No port path of the block passes through an SRAM, because every port is
registered at the boundary, so a uniform 5% on the model's arcs is what the
block's sign-off applies to them (the SRAMs' 10% stays inside). The models
give these clock-to-output ranges:

.. list-table::
   :header-rows: 1

   * - Revision
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Base
     - 201.3 to 580.4
     - 136.0 to 418.4
     - 100.0 to 326.5
   * - Floorplan revision
     - 201.3 to 580.6
     - 136.0 to 418.6
     - 100.0 to 326.7
   * - Functional revision
     - 201.3 to 632.5
     - 136.0 to 454.8
     - 100.0 to 353.1
   * - Metal-only revision
     - 201.3 to 633.1
     - 136.0 to 455.2
     - 100.0 to 353.4

The figures come from the models of release 1.7's clean-clone run
(runs/release_8.rst). The shortest is ``scan_out[15]`` and the longest
``train_ready`` at every corner on all four; ``train_ready`` passes through
the gate that holds it low in the internal core reset (:doc:`interface`,
section Resets at the ports).

Routing and power
-----------------

The block leaves one third of the M7 tracks to the L2 fill buses that cross
it: a band of 64 tracks in every 192 over the full height. Band k covers x
from 12.288k to 12.288k + 4.096 um from the block's origin, for k = 0 to 19,
the last one cut to 1.266 um by the east edge. The block's M7 tracks lie at x
= 0.016 + 0.064j um from its origin. The block must be placed unmirrored in x
(R0 or MX), with its origin on the top's M7 track grid (x at a multiple of
0.064 um from the top's M7 track origin, when the top's tracks start 0.016 um
in as the block's do), and the top's fill-bus bands must start at the block's
origin plus a multiple of 12.288 um. The block's own routing and its power
vias stay out of these bands, and the chip may route anything in them. M8 and
M9 carry the block's power, with its supply pins on M9.

Static IR drop is analysed with each rail fed from the chip's bumps: each
rail's bumps on a 50 um array of 16 um pads, VSS 25 um off VDD in x and in y,
at whatever phase the core tile pitch leaves over the block. A pad feeds three
points on every M9 strap of its rail that it overlaps by 0.11 um or more in
each axis (two cuts of the top via), also where its centre lies off the die.
Each level was measured over the phases of both arrays (runs/ir_phase_4.rst),
and each is signed off with each rail fed at its worst measured phase, so the
chip may place the block at any phase of this bump map. If the chip's bump map
over the block is sparser or its pads smaller, the analysis must be repeated.
The block takes 3% per rail, from the bumps to its cells, of the chip's IR
budget. The drop above the bumps belongs to the chip's share, because drops at
the two levels add.

.. list-table:: Worst measured drop at TT and the phase that gives it, (dx, dy) in um from
   the phase where the die's centre lies midway between a VDD and a VSS bump
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Base, floorplan, functional and metal-only revisions
     - 2.21% at (38.291, 42.664)
     - 2.45% at (16.291, 17.664)
   * - 1 GHz grade
     - 2.59% at (38.291, 42.664)
     - 2.87% at (16.291, 17.664)
   * - Compact derivative
     - 2.12% at (46.796, 37.399)
     - 2.31% at (24.796, 12.399)

The figures come from the phase runs of runs/ir_phase_4.rst on release 1.7's
layouts, and each level's whole sign-off runs with its rails fed there gave
the same (runs/signoff_6.rst, runs/release_8.rst). The grade holds 3% with
the least margin, 0.13 points on VSS.

The supply pins are the M9 straps of each rail, drawn in the abstract and the
DEF as the pins ``VDD`` and ``VSS``, and running north to south from y 2.151
to 146.079 um. Both rails have 2 um straps at a pitch of 6 um, VDD from x 1.36
um (39 straps) and VSS from x 4.36 um (38 straps). M8 runs at 2 um over the
whole core's width.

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
     - Also resets the L2 request queue. ``train_ready`` is low from the
       third ``core_clk`` edge after it falls, and after it rises stays low
       for the 256-cycle sweep, until the 259th ``core_clk`` edge. The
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
pins must be held high while shifting. The floorplan revision keeps the base's
chains. The functional revision's chains hold its nine new flip-flops, and the
metal-only revision's chain 7 also holds the spare flip-flop that is its new
register (the chain lists are written with each layout).

Spare cells
-----------

The base holds 47 groups of spare cells for a later change of metal alone,
658 cells, and every revision inherits them where the base placed them. Each group is
one run of 14 cells, 6.21 um long in one row: a scan flip-flop
(SDFHx1_ASAP7_75t_R), two NAND2, two NOR2, a NAND3, a NOR3, an AOI21, an
OAI21, an AO22 that serves as the mux, an INVx2, a BUFx4, an HB2xp67 delay
cell and the TIELO cell that holds the group's inputs low. The
specification's section Spare cells gives the reason for each, the spacing,
and how far the registers are from them.

Cells are named ``spare_CC_R_KIND``, with CC the grid column from the west, R
the grid row from the south and KIND one of ``flop``, ``nand2_a``,
``nand2_b``, ``nand3``, ``nor2_a``, ``nor2_b``, ``nor3``, ``aoi21``,
``oai21``, ``mux``, ``inv``, ``buf``, ``delay`` and ``tie``. The 39 grid
groups cover the logic area and stay out of the macro halos and the pin
channels. Grid points over the macros have none. The other 8 groups,
``spare_chN_P`` (channel N, place P), stand inside the pin channels, where no
grid group reaches. The table gives the lower-left corner of each group's run
(its flop) in the base's list of release 1.7. The run extends 6.21 um east
from there.

===========  ========  ========
Group          x (um)    y (um)
===========  ========  ========
spare_00_0     11.880    14.040
spare_00_1     11.880    38.070
spare_00_2     11.880    62.100
spare_00_3     11.880    85.860
spare_00_4     11.880   109.890
spare_01_0     37.476    14.040
spare_01_1     37.476    38.070
spare_01_2     37.476    62.100
spare_01_3     37.476    85.860
spare_01_4     37.476   102.330
spare_02_0     63.072    14.040
spare_02_1     63.072    38.070
spare_02_2     63.072    62.100
spare_02_3     63.072    85.860
spare_02_4     63.072   102.330
spare_03_0     86.454    14.040
spare_03_1     86.454    38.070
spare_03_2     88.668    62.100
spare_03_3     88.668    85.860
spare_03_4     88.668   102.330
spare_04_1    114.264    44.280
spare_04_2    114.264    62.100
spare_04_3    114.264    85.860
spare_04_4    114.264   102.330
spare_04_5    125.226   133.920
spare_05_1    133.164    45.360
spare_05_2    133.164    62.100
spare_05_3    139.860    87.480
spare_05_4    139.860   109.890
spare_05_5    139.860   133.920
spare_06_3    165.456    87.480
spare_06_4    165.456   109.890
spare_06_5    165.456   133.920
spare_07_3    191.052    87.480
spare_07_4    191.052   109.890
spare_07_5    191.052   133.920
spare_08_3    216.648    87.480
spare_08_4    216.648   109.890
spare_08_5    216.648   133.920
spare_ch0_0   113.670    12.420
spare_ch1_1    13.446   137.430
spare_ch2_1    51.678   135.270
spare_ch3_1    98.226   135.270
spare_ch4_0   160.218    15.930
spare_ch4_1   160.218    44.010
spare_ch5_0   206.766    15.930
spare_ch5_1   206.766    44.010
===========  ========  ========

``make views`` writes each level's list beside its other views, as
``NAME_spares.csv`` with one line a spare cell (instance, cell, group, kind,
lower-left corner in um, used or unused, and for a used cell each pin that
has left its unused state with its net) and ``NAME_spares.txt`` with the
counts, the farthest registers and the result. ``make spare-list`` (and
``eco-spare-list``, ``eco2-spare-list``, ``eco3-spare-list``) writes the same
list into the level's build folder. The base, the floorplan revision and the
functional revision use no spare, and their lists fail if one is used. The
metal-only revision's list fails unless exactly the spares that its round
rewires are used.

An unused spare has every input on its group's tie net (the net that its
TIELO cell drives), the flop's clock pin on the ungated ``core_clk`` tree,
and its outputs open. A metal change uses spares like this:

#. Disconnect each input that the new logic needs from the tie net and
   connect it to its design net. Inputs left on the tie net stay low.
#. Connect the output to its loads, after cutting those loads from their old
   driver.
#. For the flop, connect D to its next-state logic. Its clock pin already
   hangs on a leaf of the ungated ``core_clk`` tree, so using it adds,
   removes or moves no clock cell and no clock sink.
#. Join a used flop to a scan chain by metal: cut the chain between two
   neighbouring flops, connect SI to the first one's QN and QN to the second
   one's SI, and move SE from the tie net to the ``scan_en`` net or one of
   its buffered branches. The chain is then one flop longer and shifts one
   more inversion (SDFHx1 has only QN), so the level's chain order
   (``scan_chains.txt``) must be updated with it.

Routed with M1 and every layer from M6 up held, such a change costs the masks
of M2 to M5 and V1 to V4, and no base layer. The metal-only revision is such
a change: on release 1.7's layout it uses 12 spares of the groups
spare_03_2, spare_03_4, spare_04_3, spare_04_4 and spare_04_5, and its flop
(spare_04_3_flop) joins chain 7 (the spare list of runs/release_8.rst's
``make views-eco3``; the method is in runs/eco3_1.rst and runs/eco3_2.rst).
Its V1 vias land on the spares' M1 pins, which leaves the drawn M1 mask as it
was, but the sign-off command's frozen check counts those vias as M1 wiring. A change that needs more than one
group holds takes cells from a neighbouring group as well. In the base every
grid group has another within 24.1 um, and every channel group another within
35 um.

1 GHz speed grade
-----------------

``quartzsite_tpf_1ghz`` is the block for the chip's faster part, whose L2
runs at 1 GHz. It is laid out afresh at ``core_clk`` 1.000 ns, not derived
from another level's layout, and behaves as the metal-only revision with
``CTRL.TRIGGER_REPEAT`` at its reset value (it has the bit, and the same
register map). Its outline, macros, pins (the floorplan revision's, with the
request port on the south edge), M7 bands, grid, supply pins and spare groups
are those of the 850 MHz levels, so it drops into the same instance and the
same top-level floorplan as the floorplan revision. Its scan chains differ in
content from the other levels' (15 ``core_clk`` chains of 715 or 716
flip-flops and one ``fabric_clk`` chain of 88),
and its views are written to ``build/views/1ghz`` as
``quartzsite_tpf_1ghz.*``.

Every ``core_clk`` budget keeps its share of the period, because the L2
logic around the block speeds up with the same clock.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Direction
     - Floorplan revision, 1.176 ns
     - Grade, 1.000 ns
   * - ``train_valid``, ``train_data``
     - in
     - 0.612
     - 0.520
   * - ``train_ready``
     - out
     - 0.470
     - 0.400
   * - ``fb_valid``, ``fb_data``, ``pf_credit``
     - in
     - 0.530
     - 0.451
   * - ``pf_valid``, ``pf_data``
     - out
     - 0.647
     - 0.550
   * - ``ahb_*`` (``fabric_clk``, 2.5 ns)
     - both
     - 1.0
     - 1.0
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` (functional mode)
     - in, out
     - 0.530, 0.470
     - 0.451, 0.400

The L2 must return each credit on ``pf_credit`` at most 6 cycles after its
``pf_valid`` at the pins, as at 850 MHz, which is now 6 ns. A return in 7
cycles lowers the request rate to 8/9. The crossing bounds of the grade's
constraints are one core period, 1,000 ps, and the shift mode is unchanged.
On the grade's layout of release 1.7 the mean ``core_clk`` arrivals at the
registers are 238.6, 177.2 and 143.0 ps at SS, TT and FF, and the
``fabric_clk`` means 79.7, 57.7 and 45.8 ps. Its models give clock-to-output
from 209.5 to 573.5 ps at SS, 142.7 to 401.9 ps at TT and 105.2 to 303.5 ps
at FF (shortest ``ahb_hresp`` at SS and ``scan_out[15]`` at TT and FF,
longest ``scan_out[5]``), and minimum periods of 0.906 ns for ``core_clk``
and 0.520 ns for ``fabric_clk`` at SS (``make views-1ghz`` in the clean-clone
run of runs/release_8.rst).

The grade draws more power, almost all of it in the SRAMs, whose access rate
per second rises with the clock. Its leakage is nearly the 850 MHz levels',
because 2.21% of its cells are SLVT. Figures at TT at the workload, from the
whole sign-off runs of release 1.7's layouts (runs/release_8.rst, the same
as runs/signoff_6.rst), the IR drop at each level's worst measured bump phase;
leakage is the sum over the power check's instance list:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Leakage
     - IR drop, VDD / VSS
   * - Base, 850 MHz
     - 85.40 mW
     - 1.561 mW
     - 2.21 / 2.45%
   * - 1 GHz grade
     - 100.40 mW
     - 1.574 mW
     - 2.59 / 2.87%

The IR analysis of the grade counts each 256x64 and 128x64 macro at 3.53 mW
and each 256x128 at 5.88 mW, the 850 MHz figures scaled by 1000/850, with the
same bump map as above, and its sign-off feeds each rail at the grade's own
worst measured phase.

Compact derivative
------------------

``quartzsite_tpf_compact`` is the block in a smaller outline. It saves 4,814
um2 a copy, or 0.462 mm2 over the chip's 96 copies. It is laid out afresh at
``core_clk`` 1.176 ns (``make compact``), not derived from another level's
layout, and behaves as the metal-only revision with ``CTRL.TRIGGER_REPEAT``
at its reset value. It keeps the floorplan revision's pin sides and port
budgets, the twelve macros, the pitch of the M7 bands and the grid's layers
and pitches. The outline, the macro places, the pin ranges, the number of M7
bands, the supply straps and the spare groups are new. In every view it is
the cell ``quartzsite_tpf``, as the other levels are, but it fits none of
their instances, so it needs a top-level floorplan of its own, and a library
holds either its views or those of the other levels. The figures below come
from its layout of release 1.7, which is the layout of the whole sign-off runs
of runs/signoff_6.rst and of the clean-clone run of runs/release_8.rst, from
the project's checks on it, and from ``make views-compact`` on that layout. The abstract ``quartzsite_tpf_compact.lef``
and the final DEF give the same place for every signal and supply pin.

Coordinates are in um from the die's lower-left corner, the origin of every
view. The core lies 2.16 um inside the die on every side, as in the other
levels, and is exactly 1.6 times as wide as it is tall (494 rows of 3,952
sites). The specification's section Compact derivative places the macros.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outline
     - 850 MHz levels and grade
     - Compact derivative
   * - Die (um)
     - 234.738 x 148.230
     - 217.728 x 137.700
   * - Die area (um2)
     - 34,795.2
     - 29,981.1
   * - Core (um)
     - 230.418 x 143.910
     - 213.408 x 133.380
   * - Core corners (um)
     - (2.160, 2.160) and (232.578, 146.070)
     - (2.160, 2.160) and (215.568, 135.540)

Every signal pin is 0.024 um wide and reaches 0.084 um into the die
(``core_clk`` 0.096 um), as before. The east edge has no pins. The table gives
the range of the pin centres of each group, read from the abstracts of the
derivative and of the metal-only revision, whose pins are the floorplan
revision's.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 20 20

   * - Edge, layer
     - Ports
     - Pins
     - Derivative (um)
     - Revisions (um)
   * - West, M4
     - ``train_valid``, ``train_ready``, ``train_data[63:0]``
     - 66
     - y 43.356 to 90.108
     - y 44.508 to 101.532
   * - West, M4
     - ``fb_valid``, ``fb_data[47:0]``
     - 49
     - y 38.172 to 88.572
     - y 12.252 to 102.108
   * - North, M5
     - ``ahb_*``
     - 86
     - x 99.804 to 213.084
     - x 130.236 to 229.116
   * - North, M5
     - ``core_clk``
     - 1
     - x 108.876
     - x 117.372
   * - North, M5
     - ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 36
     - x 98.172 to 133.692
     - x 135.132 to 140.220
   * - South, M5
     - ``pf_valid``, ``pf_data[49:0]``, ``pf_credit``
     - 52
     - x 51.516 to 56.412
     - x 84.012 to 89.676

The west pins are placed within y 38.16 to 90.16 um, between the stream
table's halo and the index ways' halo, and the north pins within x 98.16 to
213.16 um, east of the index ways. Within these windows the pin placer mixes
the groups, so training and feedback pins interleave on the west edge, and
AHB-Lite and scan pins on the north edge. ``core_clk`` stands on the M5 track
nearest the middle of the north edge.

The request pins stand in bit order from west to east on every second M5
track, 0.096 um apart. ``pf_valid`` is at x = 51.516 um, ``pf_data[k]`` at
51.612 + 0.096k um (``pf_data[49]`` at 56.316 um) and ``pf_credit`` at 56.412
um. They are centred in the free stretch of the south edge between the
halos of the stream table and the chain ways, less 2 um on each side (x 34.01
to 73.92 um), and lie 32.5 um west of the revisions' request pins.

The M7 bands keep their width and pitch and start at the die origin. Band k
covers x from 12.288k to 12.288k + 4.096 um over the full height, for k = 0
to 17. All 18 are whole, and the last ends at 212.992 um, 4.736 um short of
the east edge, where the 850 MHz levels have 20 bands with the last cut to
1.266 um. The block's M7 tracks lie at x = 0.016 + 0.064j um as before, and
the rules of Routing and power above for the block's orientation, its origin
and the top's bands hold unchanged. None of the abstract's 1,762 M7
obstructions lies in a band.

The supply pins are the M9 straps of each rail, drawn in the abstract and the
DEF as the pins ``VDD`` and ``VSS``. They run north to south over the core's
height, as in the 850 MHz levels, with the derivative's own pitch.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 24 24

   * - Pin
     - Straps
     - Width, pitch (um)
     - y (um)
     - First strap, x (um)
     - Last strap, x (um)
   * - ``VDD``
     - 36
     - 2.0, 6.0
     - 2.151 to 135.549
     - 1.36 to 3.36
     - 211.36 to 213.36
   * - ``VSS``
     - 36
     - 2.0, 6.0
     - 2.151 to 135.549
     - 4.36 to 6.36
     - 214.36 to 216.36

The IR analysis uses the bump map and feed rule of Routing and power above.
Its worst measured phases and drops are in the table of Routing and power; the
derivative no longer needs a bump at any particular place near its south-west
corner.

The port budgets are the floorplan revision's, counted from the mean clock
arrival at the registers as above. They differ from the base's only on the
request outputs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Direction
     - Budget (ns)
   * - ``train_valid``, ``train_data``
     - in
     - 0.612
   * - ``train_ready``
     - out
     - 0.470
   * - ``fb_valid``, ``fb_data``, ``pf_credit``
     - in
     - 0.530
   * - ``pf_valid``, ``pf_data``
     - out
     - 0.647 (base 0.470)
   * - ``ahb_*``
     - both
     - 1.0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - in, out
     - 0.530, 0.470

Every hold budget is 0, and in the shift mode every port has 3.0 ns each way.
The hand-off constraints are written from the floorplan revision's mode files.
The mean arrivals at the registers of release 1.7's layouts are these
(``make views-compact`` and ``make views-eco`` in the clean-clone run of
runs/release_8.rst, as the hand-off constraints state them):

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - Derivative
     - 223.8
     - 166.2
     - 134.5
   * - ``core_clk``
     - Floorplan revision
     - 224.6
     - 166.7
     - 134.8
   * - ``fabric_clk``
     - Derivative
     - 98.2
     - 71.2
     - 56.4
   * - ``fabric_clk``
     - Floorplan revision
     - 77.2
     - 55.7
     - 44.0

The derivative's whole sign-off run of runs/release_8.rst found every one of
the 169 ``core_clk`` port registers within 14.2 ps of the mean at SS (5% of
the period is 58.8 ps). The request outputs meet 0.647 ns with 223.8 ps to
spare at SS, where the floorplan revision, whose request nets run about 240 um
from the east, leaves 137.1 ps. The training inputs meet 0.612 ns with 185.2
ps (``train_data[7]``), against the floorplan revision's 133.6 ps
(``train_data[8]``) (the sign-off slacks of ``make views-compact`` and
``make views-eco`` in the same run).

The credit return is that of L2 request queue above. The L2 must return one
credit on ``pf_credit`` for every request, at most 6 ``core_clk`` cycles
(7.06 ns) after its ``pf_valid`` at the pins, and a return in 7 cycles lowers
the request rate to 8 requests in 9 cycles. The derivative has the metal-only
revision's registers between the pins and the credit counter, so the loop is
unchanged.

Power at the workload is the base's within 0.2 mW, because the SRAMs take
about 91% of it (77.65 of 85.61 mW on release 1.4's layout, runs/compact_2.rst)
and the logic kept its cells. Leakage is the same too, with 0.17% of the cells
SLVT. Figures at TT from the whole sign-off runs of release 1.7's layouts
(runs/release_8.rst, the same as runs/signoff_6.rst), the IR drop at each
level's worst measured bump phase, leakage summed over the power check's
instance list:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Leakage
     - IR drop, VDD / VSS
   * - Base
     - 85.40 mW
     - 1.561 mW
     - 2.21 / 2.45%
   * - Compact derivative
     - 85.57 mW
     - 1.561 mW
     - 2.12 / 2.31%

``make views-compact`` writes the views to ``build/views/compact``:
``quartzsite_tpf_compact.gds``, ``.lef``, ``.v`` and ``.spef``,
``quartzsite_tpf_compact_SS.lib``, ``_TT.lib`` and ``_FF.lib``, the six
constraint files ``quartzsite_tpf_compact_func_SS.sdc`` to ``_shift_FF.sdc``,
and the spare list ``quartzsite_tpf_compact_spares.csv`` and ``.txt``. Their
read-back (``views_check.txt``, see Checking the views) on release 1.7's
layout found this (``make views-compact`` in the clean-clone run of
runs/release_8.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Read back
   * - Abstract
     - 217.728 x 137.7 um, 290 signal pins (115 west on M4, 123 north and 52
       south on M5, none east), 2 supply pins, 1,762 M7 obstructions and none
       in a band
   * - Timing models
     - 290 pins and 466 arcs at each corner; clock-to-output 215.8 to 618.9
       ps at SS, 148.5 to 438.9 ps at TT and 110.3 to 334.3 ps at FF, falling
       from corner to corner on every clocked output
   * - Netlist
     - 290 ports, 46,886 cells
   * - Parasitics
     - every loaded net annotated; 659 drivers without a load carry none
   * - Constraints
     - each file alone: 458 port slacks equal to sign-off's within 1 ps
       (worst difference 0.001 ps), 122 checks without a timed path in
       either timing
   * - GDS
     - top cell ``quartzsite_tpf``, 217.728 x 137.700 um, all 290 signal pins
       labelled

The shortest clock-to-output is ``ahb_hreadyout`` at SS and ``scan_out[15]``
at TT and FF, and the longest ``train_ready`` at every corner. The scan
chains differ in content from the other levels' (15 ``core_clk`` chains of
715 or 716 flip-flops and one ``fabric_clk`` chain of 88), and their order is
written with the layout.

The derivative holds 36 groups of the same 14 spare cells, 504 cells or 1.08%
of its 46,874 logic cells: 29 on a grid of 8 columns and 5 rows whose other 11 points lie
over macros or pin channels, and 7 inside the pin channels (``spare_chN_P``),
where no grid group reaches. They are named and used as in Spare cells above,
and none is used. Every register outside the six pin channels lies within
18.6 um of a spare flop and 18.8 um of a group's gates, and every one inside
them within 23.3 um and 24.5 um (the spare list of ``make views-compact`` in
runs/release_8.rst).
``make compact-spare-list`` writes the list, with each spare's place, to
``build/compact``, and ``make views-compact`` copies it into the views.

Checking the views
------------------

Each hand-off SDC is read alone in the open timer with the level's netlist
and SPEF and the kit's cell views. It may source no file and name no pin,
cell, net or folder of the build machine. The timer then gives each port's
worst setup and hold slack, and these must equal sign-off's within 1 ps.
Sign-off's slacks come from the constraints step of the same ``make views``,
which reads the mode file as sign-off does (the helper resolving the
reference registers, the tree built, the SPEF read again after the mode) on
the same netlist and SPEF. Both timings use the sequential cells without the
clock gates' enable condition, as sign-off does, so that the gated registers
are timed in the shift mode.

The tolerance follows from what differs between the two timings. A faithful
file repeats sign-off's arithmetic, and only its latencies and the two slack
reports are rounded to 0.001 ps, so they agree within 0.002 ps. 1 ps leaves
room for the float rounding of another timer and still catches a latency or
budget that is off by a few ps, since that moves every port that it serves.
A port that has a timed path in one timing and none in the other fails, as
does a missing report or an unparsed line. 57 ports with a budget reach no
register in either timing, on every level and in both modes
(``ahb_hwdata[31:16]``, ``ahb_htrans[0]`` and ``fb_data[47:8]``), so their
checks are counted apart, and the other ports of their virtual clock show
that clock's latencies.

The read-back gave these worst differences on release 1.7's layouts
(``make views`` in the clean-clone run of runs/release_8.rst, the ``views:``
lines of each ``views_check.txt``):

.. list-table:: Worst difference from sign-off's port slack, setup / hold, over both modes
   :header-rows: 1

   * - Level
     - Checks a file, and without a timed path
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Base
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - Floorplan revision
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - Functional revision
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - Metal-only revision
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - 1 GHz grade
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001
   * - Compact derivative
     - 458, 122
     - 0.001 / 0.001
     - 0.001 / 0.001
     - 0.001 / 0.001

Every file of every level compared 458 setup and hold checks (230 ports, of
which the two reset inputs have a bound and no hold check). The 122 checks
without a timed path in either timing are those of the two clocks,
``scan_en``, the 57 ports above and the resets' hold. A worst difference of
0.001 ps is the rounding of the two reports.

The rest of the check reads the abstract, the three models, the netlist, the
SPEF and the GDS, and fails on a missing or empty file, a model that can't be
read, a pin that the netlist lacks or a netlist port that a view lacks, a
request pin off its revision's edge, an M7 obstruction in a band, a loaded
net without parasitics, a GDS whose top cell, outline or pin labels differ
from the abstract, or a clock-to-output that does not fall from SS to TT to
FF.

The slack check was seen to fail on a damaged copy of the base's
``quartzsite_tpf_func_SS.sdc`` of release 1.7 (the clean-clone run's views),
in which the late latency of ``core_clk_launch`` was raised by 20 ps (244.877
to 264.877 ps). Read back with the base's netlist, SPEF and sign-off slacks
(``flow/views_check.tcl`` in its constraints step, as ``make views`` runs
it), it listed the 90 ``core_clk`` inputs that have a timed path, each 20 ps
short in setup and equal in hold, and stopped with "90 faults in the views":

.. code-block:: text

   views fault: quartzsite_tpf_func_SS port slack beyond 1.0 ps: fb_data[0] setup: sign-off 334.679 ps, hand-off 314.680 ps
   views fault: quartzsite_tpf_func_SS port slack beyond 1.0 ps: train_valid setup: sign-off 159.921 ps, hand-off 139.921 ps
   Error: views_check.tcl, 159 90 faults in the views

The rest of the check was seen to fail on damaged copies of the base's views
in an earlier release. An emptied FF model stopped ``make views`` with
"quartzsite_tpf_FF.lib is missing or empty", and one cut off after its cell
header stopped it with a Liberty read error. An abstract whose pin
``pf_credit`` was renamed ``pf_credix`` gave "the abstract has 1 pins that
the netlist lacks, the first pf_credix" and the same port missing from the
abstract, and the GDS check found the renamed pin without a label.
