Release 1.7: clean-clone make signoff of all six levels
=======================================================

A fresh clone of commit 146e087 in an empty folder beside the project's folder, with ``build/`` an
empty folder under /var/cache and an empty HOME, ran ``make signoff`` once: synthesis of the base
and of the patched copies, every level to GDS, and then the six whole sign-off runs
(``signoff run ... --release -j 8``) one after another, while each level's views and own checks
and the bench regression ``make bench-phases`` ran beside them. It took 7,045 s (1 h 57 min) and
exited 2 (make's error for the script's exit 1). The commits after 146e087 change documents and
run records only.

The verdicts are those of the record runs (runs/signoff_6.rst), now at the release bars. The base,
the floorplan and functional revisions, the grade and the derivative gave SIGNOFF PASS. The
metal-only revision gave SIGNOFF FAIL on the frozen check's ``layer/M1`` alone, the 'tool:' row of
``signoff/pending``, tried again with the same sign-off command (1.6d) and the same 25 changes; at
the release bars nothing may be open, so the row that gave the record run SIGNOFF OPEN fails
here. The lock check passed on every level, and the record
check found every figure that the record runs wrote (26 or 27 a level, each equal to the
recorded value). Every own check passed, and ``bench-phases`` ran 6,800 runs without a failure.

Between commit 2248325, whose layouts runs/pictures shows, and 146e087 the layout's inputs changed
only in comments (the grade's and the derivative's settings); the bench, ``signoff/pending`` and
documents changed besides. The record check found every recorded figure again, cell area, wire
length and slack among them, and the base's, the grade's and the derivative's final DEFs built
in the project's own tree at commit 2e6ffae (for the IR phase runs) are byte-identical to this
run's (MD5 compared).

The summary lines of the run::

    sign-off summary (logs in build/signoff_all)
      quartzsite_tpf rtl-release: pass: rtl-release base: pass: 27 files in rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      quartzsite_tpf scan-shift: pass: scan shift: pass
      quartzsite_tpf four-state: pass: xcheck: pass
      quartzsite_tpf stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_base
      quartzsite_tpf clock-skew: pass: port registers FF: 138, clocked -7.3 to +5.0 ps from the mean, window 58.8 ps met
      quartzsite_tpf settling: pass: settling: 5 synchronizers, least settling slack 1016.1 ps (u_regs.u_req_sync)
      quartzsite_tpf slvt-share: pass: SLVT share 0.08%, limit 32% met
      quartzsite_tpf floorplan: pass: 1189 passed, 0 failed
      quartzsite_tpf spare-list: pass: result PASS
      quartzsite_tpf_eco rtl-release: pass: rtl-release eco: pass: 27 files in rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf_eco views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco four-state: pass: xcheck: pass
      quartzsite_tpf_eco stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco
      quartzsite_tpf_eco clock-skew: pass: port registers FF: 138, clocked -7.1 to +4.9 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco settling: pass: settling: 5 synchronizers, least settling slack 1016.1 ps (u_regs.u_req_sync)
      quartzsite_tpf_eco slvt-share: pass: SLVT share 0.19%, limit 32% met
      quartzsite_tpf_eco floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 86, 0.19% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco eco-spare-list: pass: result PASS
      quartzsite_tpf_eco2 rtl-release: pass: rtl-release eco2: pass: 27 files in build/eco2/src/rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf_eco2 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco2 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco2 four-state: pass: xcheck: pass
      quartzsite_tpf_eco2 stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco2
      quartzsite_tpf_eco2 clock-skew: pass: port registers FF: 138, clocked -7.2 to +4.7 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco2 settling: pass: settling: 5 synchronizers, least settling slack 1016.1 ps (u_regs.u_req_sync)
      quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.19%, limit 32% met
      quartzsite_tpf_eco2 floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1155, 2.55% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 eco2-equiv: pass: equivalence: exit 0 (pass), log in build/eco2_equiv
      quartzsite_tpf_eco2 eco2-equiv-1.0: pass: eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
      quartzsite_tpf_eco2 eco2-spare-list: pass: result PASS
      quartzsite_tpf_eco3 rtl-release: pass: rtl-release eco3: pass: 27 files in build/eco3/src/rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf_eco3 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco3 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco3 four-state: pass: xcheck: pass
      quartzsite_tpf_eco3 stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco3
      quartzsite_tpf_eco3 clock-skew: pass: port registers FF: 138, clocked -7.2 to +4.7 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco3 settling: pass: settling: 5 synchronizers, least settling slack 1016.1 ps (u_regs.u_req_sync)
      quartzsite_tpf_eco3 slvt-share: pass: SLVT share 0.19%, limit 32% met
      quartzsite_tpf_eco3 floorplan: pass: 1239 passed, 0 failed
      quartzsite_tpf_eco3 eco3-masks: pass: held masks changed: none
      quartzsite_tpf_eco3 eco3-equiv: pass: equivalence: exit 0 (pass), log in build/eco3_equiv
      quartzsite_tpf_eco3 eco3-equiv-eco2: pass: eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL
      quartzsite_tpf_eco3 eco3-spare-list: pass: result PASS
      quartzsite_tpf_1ghz rtl-release: pass: rtl-release 1ghz: pass: 27 files in build/1ghz/src/rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf_1ghz views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_1ghz signoff: pass: SIGNOFF PASS quartzsite_tpf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_1ghz scan-shift: pass: scan shift: pass
      quartzsite_tpf_1ghz four-state: pass: xcheck: pass
      quartzsite_tpf_1ghz stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_1ghz
      quartzsite_tpf_1ghz clock-skew: pass: port registers FF: 138, clocked -4.9 to +4.2 ps from the mean, window 50.0 ps met
      quartzsite_tpf_1ghz settling: pass: settling: 5 synchronizers, least settling slack 838.6 ps (u_regs.u_req_sync)
      quartzsite_tpf_1ghz slvt-share: pass: SLVT share 2.21%, limit 32% met
      quartzsite_tpf_1ghz floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_1ghz 1ghz-equiv: pass: equivalence: exit 0 (pass), log in build/1ghz_equiv
      quartzsite_tpf_1ghz 1ghz-chain-load: pass:   held back by reads in those waits: learning 0, confidence 0 cycles
      quartzsite_tpf_1ghz 1ghz-bridge-reset: pass: 1ghz-bridge-reset PASS, 80 runs
      quartzsite_tpf_1ghz 1ghz-spare-list: pass: result PASS
      quartzsite_tpf_compact rtl-release: pass: rtl-release compact: pass: 27 files in build/compact/src/rtl equal signoff/rtl_release_1.7.sha256
      quartzsite_tpf_compact views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_compact signoff: pass: SIGNOFF PASS quartzsite_tpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_compact scan-shift: pass: scan shift: pass
      quartzsite_tpf_compact four-state: pass: xcheck: pass
      quartzsite_tpf_compact stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_compact
      quartzsite_tpf_compact clock-skew: pass: port registers FF: 138, clocked -6.1 to +6.9 ps from the mean, window 58.8 ps met
      quartzsite_tpf_compact settling: pass: settling: 5 synchronizers, least settling slack 1015.2 ps (u_regs.u_req_sync)
      quartzsite_tpf_compact slvt-share: pass: SLVT share 0.17%, limit 32% met
      quartzsite_tpf_compact floorplan: pass: 1283 passed, 0 failed
      quartzsite_tpf_compact compact-equiv: pass: equivalence: exit 0 (pass), log in build/compact_equiv
      quartzsite_tpf_compact compact-chain-load: pass:   held back by reads in those waits: learning 0, confidence 0 cycles
      quartzsite_tpf_compact compact-spare-list: pass: result PASS
      bench-phases: pass: BENCH-PHASES PASS runs 6800, failures 0, levels base eco2 eco3, tests workload latency credits vectors core_reset fabric_reset resets registers random drops, seeds 220, phases 204, periods 1.176 1.000 ns, 558 s
    NOT SIGNED OFF

The metal-only revision's frozen item::

    FAIL  frozen       14 of 15 items passed, 205 s
            fail layer/M1: 25 changes: _12820_ (VIA12 new at 130.653 134.001), _12820__far (VIA12 new at 90.261 102.411), _20903_ (VIA12 new at 90.045 102.375), _26684_ (VIA12 new at 119.691 102.483), _26

The bench in the whole runs
---------------------------

Each whole run ran its level's bench runs in the two-state simulator with coverage, the mutants
and the gate-level runs on the synthesized and final netlists, with the bench of this commit,
which makes each of the eight contexts the filtered one in the drops run. The base's bench check
took 76 s with its build, its gate-level runs 839 s and its mutants 1,044 s after the run's start;
the grade's 374, 1,126 and 1,280 s.

.. list-table:: Mutants, coverage and figures in the release runs
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
     - Setup, hold
     - Power at TT
   * - ``quartzsite_tpf``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +53.1, +10.4 ps
     - 85.4 mW
   * - ``quartzsite_tpf_eco``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +53.1, +10.6 ps
     - 85.5 mW
   * - ``quartzsite_tpf_eco2``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +53.1, +10.2 ps
     - 85.5 mW
   * - ``quartzsite_tpf_eco3``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +53.1, +10.2 ps
     - 85.5 mW
   * - ``quartzsite_tpf_1ghz``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +44.2, +8.5 ps
     - 100.4 mW
   * - ``quartzsite_tpf_compact``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
     - +68.5, +7.5 ps
     - 85.6 mW

The one survivor on every level is mutant 21, the stream table's write clock inverted, listed as
equivalent with the stream table probe as its test (runs/mutants_2.rst). The record runs, whose
bench lacked the every-context part of the drops run, had left two more on every level (bit 2 of
context 4's filtered count, and context 6's filtered end held off); with this commit's bench every
level catches both.

Not run here: the full 1,250-phase sweep of runs/bench_phases_1.rst, which ran outside this run,
and the IR phase sweep, whose runs on these layouts are in runs/ir_phase_4.rst.
