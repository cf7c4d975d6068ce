Functional revision, round 1: no request for a trigger line
=============================================================

The functional revision ``quartzsite_tpf_eco2`` changes the replay rule so that a context drops a
position of its trigger word that repeats the trigger line (specification, section Functional
revision). Its RTL and model change is eco2/replay_trigger_line.patch, which make applies to a
copy (build/eco2/src). The stages run on the floorplan revision's final database
(build/eco/6_final.odb) and write build/eco2/6_final.{odb,def,v,gds} (``make eco2``).

How the change reaches the layout
---------------------------------

The patched RTL is synthesized with the base's script and settings (make eco2-synth; 40,734 cells,
9 more flip-flops than 1.0). eco2/patch_netlist.py then simulates that netlist and the floorplan
revision's routed netlist on the same random values of every register output, input port and
macro output (8,192 patterns, with sparse and dense words so that wide compares toggle), with
``scan_en`` at 0 in the routed one. Endpoints whose values differ are the changed ones: 141 of
them (the request port's credits and valid bit, the filter's write pointer, valid bits and
entry clock-gate enables, the issue register's valid bit, the sent and event registers). One old
net explains all 141: the filter hit (``_19220_``), which now must be ORed with the new
issue-register bit. The patch therefore moves that net's two loads to one new OR gate. The nine
new registers (a trigger-word flag in each context and the issue register's trigger-line bit)
come with their fan-in cones, copied gate by gate from the new netlist down to nets that the
routed netlist already carries. That copy is 960 cells, mostly the two 40-bit compares of each
context (591 XOR and XNOR gates). The patched netlist is then simulated again on fresh random
values and must carry the new netlist's values at every register input, clock-gate enable and
output; the script fails otherwise. That check was seen to fail: with 2,048 patterns one
context's flag took a net that matched only by accident, and the check on fresh values named
exactly that register (``g_ctx[2].in_trig``), as sign-off's equivalence had done on the layout
built from that patch (see Attempts that failed).

Each new register is an SDFH on the clock net of a register of its own unit under the same clock
(``ignore[1]`` of each context on the root clock, ``issue_line[39]`` behind the issue register's
gate), so no clock buffer or gate is added, removed, resized or moved. Each joins the shortest
core scan chain, just ahead of the register of that chain nearest to its clock partner, which
keeps the core chains at 711 to 712 flops. The revision's chain list
(build/eco2/scan_chains.txt) is written with the patch.

eco2/round_1.tcl then places each new cell at the mean place of the cells that it connects to and
legalizes only the new cells (every other cell LOCKED). It reads the floorplan revision's own
extraction of its routed wires (build/eco/6_final.spef) at SS and FF for every net that the patch
left alone, and placement estimates for the 1,996 new and changed nets. Repair may change only the
patch's cells and nets. After detailed routing the round extracts the routed wires, repairs the
new cells again on that extraction, and routes again the nets whose cells changed.

Results
-------

Timing from the round's reports (build/eco2/reports), our extraction of the routed wires at SS and
FF, against the floorplan revision's final layout (its round 1 reports):

.. list-table::
   :header-rows: 1

   * - Check
     - Floorplan revision
     - After placement and first repair (estimates on new nets)
     - Routed, before the second repair
     - Round 1, routed
   * - Setup, SS
     - 0 of 23,952 failing, WNS +48.5 ps
     - 0 of 23,970, WNS +31.4 ps
     - 1 of 23,970, WNS -17.7 ps
     - 0 of 23,970 failing, WNS +38.4 ps
   * - Hold, SS
     - 0 of 23,310, WNS +34.3 ps
     - 0 of 23,328, +27.9 ps
     - 0 of 23,328, +34.3 ps
     - 0 of 23,328 failing, WNS +34.3 ps
   * - Setup, FF
     - 0 of 23,952, WNS +287.4 ps
     - 0 of 23,970, +287.4 ps
     - 0 of 23,970, +287.9 ps
     - 0 of 23,970 failing, WNS +287.9 ps
   * - Hold, FF
     - 0 of 23,310, WNS +12.0 ps
     - 1 of 23,328, -8.1 ps
     - 0 of 23,328, +12.0 ps
     - 0 of 23,328 failing, WNS +12.0 ps
   * - Router violations, overflowed edges
     - 0, 0
     -
     -
     - 0, 10 (global route only; detailed route clean)

The hold miss after placement was mended by the first repair (4 hold buffers). The one setup miss
on the routed wires was the issue register's new bit, on a chain of new x1 cells with long wires
from context 3's buffer to the arbiter. The repair on the extraction would not size them, since it
weighed area against slack, so the round sized the new cells on the worst path one drive up, nine
cells in all, and routed their 27 nets again.

Port endpoints against the floorplan revision (the round's port report, a change of more than
1 ps): setup improved at 2 (pf_data[20], pf_data[43]) and regressed at 13 request outputs and
pf_credit, each by at most 3.8 ps; hold improved at 6 and regressed at none. The worst request
output is pf_data[47] at +126.1 ps (the floorplan revision: +125.4 ps at pf_data[37]). The request path itself did not change; the small moves come from the
new cells beside it and from our extraction.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Cells added (960 copied, 1 OR gate, 9 flip-flops, 4 hold buffers, none removed)
     - 973 (make eco2-count)
   * - Cells resized, moved, removed
     - 0, 0, 0
   * - Share of the floorplan revision's 44,890 instances
     - 2.17% (limit 3%)
   * - Against the base's 44,792 instances
     - 1,147 (2.56%)
   * - Nets routed again
     - 2,000 (every new net and every net with a new or changed pin)
   * - core_clk skew, SS / TT / FF (make eco2-skew)
     - 35.2 / 29.7 / 26.0 ps over 10,692 sinks
   * - Floorplan, pin sides and chains (make eco2-check-floorplan)
     - 1,146 passed, 0 failed
   * - Scan shift through all 16 chains (make eco2-scan-shift)
     - pass

The router did not stop at a pin without access (DRT-1231) in this round, so only those 2,000
nets were routed again.

.. image:: eco2_1/final_summary.png
   :width: 600

The picture (make final-summary-picture on build/eco2) shows the macros, the reserved M7 bands,
the pin groups with the request port on the south edge, and the cells' density; the new cells
sit mostly in the replay contexts' area in the middle of the logic field and add no visible
density.

Attempts that failed
--------------------

* The first RTL compared the granted line with the granted context's trigger line after the
  grant's select. Its patch was 302 copied cells, but round 1 missed setup at SS by 317 ps on the
  new bit (13 of 23,970 endpoints failing, TNS -518 ps), since the grant is the arbiter's latest
  signal. The RTL now compares in each context from registers, ahead of the grant
  (design review of the revision, finding 1).
* A first compare of the offered line itself in each context copied 1,432 cells, because the
  routed netlist holds no net for a context's offered line (synthesis folded it into the
  arbiter's select).
* The first chain placement put three new registers into one chain (711 to 714 flops), which the
  floorplan check failed, and two new registers ahead of one partner broke that chain. Both are
  mended in eco2/patch_netlist.py.
* The layout of commit 0e0d421 passed timing, frozen, LVS and the bench in a whole sign-off run,
  but failed equiv (``g_ctx[2].in_trig`` and ``issue_trig`` differed from the resynthesized
  netlist: a net matched by accident on 2,048 patterns), and parasitics, power and IR, because
  the new registers were created with unescaped names (``g_ctx[1]`` where the database keeps
  ``g_ctx\[1\]``), so the extraction could not be read back on their nets. Commit 03e21db
  matches on 8,192 patterns, checks the patch on fresh values and escapes the names.

Not run in the round: the shift mode and TT, which only the sign-off run times.
