Mutants and coverage on release 1.6's bench
===========================================

Release 1.6 changes the testbench, the model and the vectors, so the sign-off command's coverage
and mutant checks were run again on every level's RTL with the new bench, each with its own
output folder: ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``
(each in its own folder under build/, 214 to 279 s a level). The figures before are those of release 1.5's
clean-clone run (runs/release_6.rst). The draw is the same in both, because each mutant comes from
the text of its expression and the RTL did not change.

.. list-table:: Mutants caught and coverage, release 1.5's bench against release 1.6's
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Level
     - All modules, before and after
     - Control logic, before and after
     - Lines, before and after
     - Branches, before and after
   * - ``quartzsite_tpf``
     - 29 of 30, 29 of 30
     - 20 of 20, 20 of 20
     - 99.61%, 99.52%
     - 99.30%, 99.07%
   * - ``quartzsite_tpf_eco2``
     - 29 of 30, 29 of 30
     - 19 of 20, 20 of 20
     - 99.62%, 99.52%
     - 99.31%, 99.07%
   * - ``quartzsite_tpf_eco3``
     - 29 of 30, 29 of 30
     - 19 of 20, 20 of 20
     - 99.62%, 99.52%
     - 99.31%, 99.07%
   * - ``quartzsite_tpf_1ghz``
     - 29 of 30, 29 of 30
     - 19 of 20, 20 of 20
     - 99.33%, 99.52%
     - 99.07%, 99.07%
   * - ``quartzsite_tpf_compact``
     - 29 of 30, 29 of 30
     - 19 of 20, 20 of 20
     - 99.62%, 99.52%
     - 99.31%, 99.07%

The floorplan revision has the base's RTL and bench, and its configuration was not run here. The
table's after columns come from the bench before the review's fixes (runs/bench_phases_1.rst,
Review findings). On the final bench the base and the functional revision were run again
(``-j 2``, 404 and 393 s): 29 of 30 and 20 of 20 on both, lines 99.52% on
both, branches 99.30% and 99.31%. The longer resets run reaches the saturated idle count again,
so branches are back at release 1.5's figure.

Mutant 103
----------

Release 1.5's runs left a second survivor on the functional revision and on every level with its
RTL (the metal-only revision, the grade and the derivative), which no earlier record listed. It
holds replay context 4's slot-1 trigger-line compare at 0 (``tpf_replay_context.sv:255``,
``u_replay.g_ctx[4].u_context.cand_trig``). The vector cases that trigger on a word repeating its
own trigger line each start from a core reset with every context free, so that word was always
offered by context 0, and in ``contexts_busy`` the padded word in context 2 hops at once. The new
case ``trigger_word_contexts`` keeps the lower contexts busy with streams held at DEGREE, so each
context in turn offers a ``{L, L, L}`` and a ``{L, M, L}`` trigger word. With the mutant, context
4 sends L from slot 1, and release 1.5's own mutant bench of the functional revision fails::

    FAIL: ... case trigger_word_contexts: request 12 in cycle 3567 of the case is 372c93a271358 ..., expected 17433e6621b88 ...
    BENCH FAIL vectors: 4 failed checks, first: case trigger_word_contexts: 23 requests, expected 22

Without the mutant the same binary passes, and the sign-off runs above catch it on all four
levels (``103,control,caught,"test=vectors,..."``). Sixteen more mutants written by hand in a
scratch copy of the functional revision's RTL (each context's slot-1 or slot-2 compare held at 0)
are caught by the new case alone, where the old cases caught only context 0's.

Mutant 21
---------

The stream table's lower register file's write clock inverted still survives on every level. It
stays listed as equivalent (interface, section Timing inside a cycle that no port shows), and its
premise is now tested: ``make stream-table-probe`` binds a probe into both register file macros
and runs every bench test on each level's RTL and final netlist, and the inverted write clock
fails it at the first edge. The sign-off configuration's fault ``stream_table_write_address``
shows the probe fail once (``--only faults``: "the command exited with 2 and printed 'write pins
changed between clock edges'"). The new vector cases ``writeback_return`` and ``flush_return``
bring a record of a stream in the cycle in which its row is written back. With ``table_claim``
planted without its ``~writeback_hit`` term, the probe reports 9 same-row cycles and the bench
loses 6 requests of ``flush_return``; before the cases both passed on that fault.

Coverage
--------

Both bars hold (90% of lines and of branches). Lines fell by 0.09 points and branches by 0.23
points on the bench before the review's fixes, because the random run now draws its stimulus from
its seed and no longer reaches two lines that it reached before: the learning update over an entry whose confidence is above 1
(``tpf_chain_updater.sv:91``) and the saturated idle count of a slot entry
(``tpf_train_frontend.sv:313``). The grade's runs at 1.000 ns missed the first of them in release
1.5 as well, so its lines rose, by the history writer's branch below. The history writer's full-queue branch
(``tpf_history_writer.sv:98``), unreached in release 1.5, is now reached by ``history_drops``. On the
final bench only the first of the two stays unreached, and no test was added for it.

Not run here: the gate-level simulations of the mutants. The sign-off command's gatesim check
passed on the base with the new bench (``--only gatesim``, 20 of 20 items, 445 s); the other
levels' gatesim runs in their whole sign-off runs of runs/release_7.rst.
