Four replay and reset faults: tests before and after the repair
===============================================================

Four faults lay in the RTL that every level delivers, each seen at the ports with legal input.
Each now has a test in the project's own bench, and each test was run on the released RTL
(commit ac6de9f, exported to a folder of its own with the bench's file list pointed at it) and on
the repaired RTL (commit 4014121), in Verilator at 1.176 ns. The released RTL failed every new
test with the fault's own symptom, and the repaired RTL passes them all.

.. list-table:: New tests, released RTL against repaired RTL
   :header-rows: 1
   :widths: 22 26 30 22

   * - Fault
     - Test
     - Released RTL
     - Repaired RTL
   * - A stale trigger at the end position hops before its trigger word's check
     - vectors ``stale_trigger_hop_1`` and ``stale_trigger_hop_2`` (Y one and two cycles after X)
     - ``14 requests, expected 8``; ``counter 10 HOPS reads 1, expected 0`` (Y's context sends
       C's lines chained)
     - pass
   * - A hop into a start word that the sweep wrote replays it
     - vectors ``hop_into_swept_word`` and ``hop_into_start_word_of_swept_form``
     - ``6 requests, expected 5`` (a request for line 0 of stream B, chained); ``3 requests,
       expected 2``
     - pass
   * - A loop of chained streams whose lines are all in the filter takes half the issue cycles
     - the drops run's filtered-loop part (the loop from X0, and a loop entered mid-stream
       across the lap wrap)
     - ``16 hops after the loop's last request, at most 2``; ``269 offers dropped, expected
       48``; ``Z beside the loop: 0.535 requests a cycle, at least 0.90``
     - 2 hops and 48 drops after the loop's 30 requests, Z at 0.958 a cycle
   * - ``train_ready`` high in the first cycle of the internal core reset
     - checks in the core_reset and resets runs (train_ready at the third edge after
       ``core_rst_n`` falls, records offered in every cycle across the reset)
     - ``train_ready 1 at the third core_clk edge after core_rst_n fell``; ``3 records taken,
       expected 2``; the record offered at the third edge taken there
     - pass, at every one of the 236 resets of the resets run

Cause and fix
-------------

The context set its hop pending as soon as the chain answer named the trigger position as the end
position, and the pending hop blocked the trigger word's read and emptied the buffers at the
grant, so a check that came late was thrown away. The trigger word is now read even with a hop
pending, the hop waits for a passing check, and a failing check ends the context.

A successor's start word took whatever lap it held, so the sweep's word (lap 1, owner bits 0,
lines 0) passed for every successor with owner bits 0. A first version kept the successor's start
lap in the chain entry and checked it at the hop, but the workload run then lost its hops into
streams that had gone round their words since they were noted, and its prefetch rate fell to
0.883 (2,008 requests in 2,274 cycles), below the specification's 1.0. The repair kept instead
ends a hop on a start word of the sweep's form, lap 1 with line 0 in slot 0, and the workload
keeps 1.0.

Nothing ended a walk whose positions the filter dropped, and a dropped position cost no DEGREE
budget, so such a context kept its issue cycles round-robin until TIMEOUT. A context now ends
when the filter has dropped 48 of its offers in a row. The drop reaches the context's count a
cycle late, from registers, because counting straight from the filter compare cost 120 ps on the
request path at synthesis.

``train_ready`` was a flip-flop cleared by the internal reset, so it fell one edge after the reset
started. It now also clears from the core reset synchronizer's first stage. The other ports were
checked for the same cause: feedback is gated by the reset at the third edge, a credit taken at
the second edge is absorbed when the count goes back to 8, the bridge holds ``ahb_hreadyout``
high through its reset as AHB requires, and a register access at the third edge gets ERROR, as
the interface states. ``pf_valid`` falls at the third edge too, so a request loaded at the second
edge is still sent; the interface now says so.

Model and vectors
-----------------

The reference model follows the repaired rules: it ends a hop on the sweep's form, ends a context
after 48 drops in a row, and compares ``LEARN_WINDOW`` when the successor is noted, as the RTL
does. Its 28 self-checks pass, and each new one fails on the released model. Regenerating the
vectors changed no existing ``.exp`` file. On the repaired RTL every bench run passed at both
periods and seeds 0 to 5 in Verilator, and the simulator's four-state runs (xcheck, the ten runs
at both periods with seeds 1 to 3, resets from a random state) passed, 63 of 63. The functional
and metal-only revisions' patched copies passed all ten runs at 1.176 ns.

Not run here: the mutant and coverage checks on the new bench (the release run's sign-off
checks them), and the released RTL with the seed sweep of ``make bench-phases``.
