Release 1.6: clean-clone make signoff of all six levels
=======================================================

A fresh clone of commit b05e8b1 in an empty folder beside the project's folder, with ``build/`` an
empty folder under /var/cache and an empty HOME, ran ``make signoff`` once: synthesis of the base
and of the patched copies, every level to GDS, and then the six whole sign-off runs
(``signoff run ... --release -j 8``) one after another, while each level's views and own checks
and the bench regression ``make bench-phases`` ran beside them. It took 6,473 s (1 h 48 min),
against 10,489 s for release 1.5's run, which ran every part in one line, and exited 2 (make's
error for the script's exit 1). The commits after b05e8b1 change documents and run records only.

The verdicts are release 1.5's. The base, the floorplan and functional revisions, the grade and
the derivative gave SIGNOFF PASS with the new bench. The metal-only revision gave SIGNOFF FAIL on
the frozen check's ``layer/M1`` alone, the 'tool:' row of ``signoff/pending``, tried again with
the same sign-off command (1.6d) and the same 34 changes. The base's sign-off ran its planted
fault (``faults``, 1 of 1: the stream table probe failed on the patched copy), so it passed 30
checks against 29 in release 1.5. The lock check passed on every level and the record check found
every recorded figure again (26 or 27 a level). Every own check passed, the new ones among them:
``rtl-release`` on all six, ``stream-table-probe`` on each level's RTL and final netlist (20 of 20
runs each), and ``bench-phases`` (6,800 runs, no failure).

The six final DEFs and netlists came out byte-identical to release 1.5's, both to those of the
working tree that runs/signoff_5.rst signed off and to those of release 1.5's own clean-clone run
(runs/release_6.rst). The layout pictures of runs/pictures are therefore those of release 1.5.

The summary lines of the run::

    sign-off summary (logs in build/signoff_all)
      quartzsite_tpf rtl-release: pass: rtl-release base: pass: 27 files in rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      quartzsite_tpf scan-shift: pass: scan shift: pass
      quartzsite_tpf four-state: pass: xcheck: pass
      quartzsite_tpf stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_base
      quartzsite_tpf clock-skew: pass: port registers FF: 137, clocked -7.7 to +9.2 ps from the mean, window 58.8 ps met
      quartzsite_tpf slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf floorplan: pass: 1189 passed, 0 failed
      quartzsite_tpf spare-list: pass: result PASS
      quartzsite_tpf_eco rtl-release: pass: rtl-release eco: pass: 27 files in rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf_eco views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco four-state: pass: xcheck: pass
      quartzsite_tpf_eco stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco
      quartzsite_tpf_eco clock-skew: pass: port registers FF: 137, clocked -6.5 to +9.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 160, 0.35% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco eco-spare-list: pass: result PASS
      quartzsite_tpf_eco2 rtl-release: pass: rtl-release eco2: pass: 27 files in build/eco2/src/rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf_eco2 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco2 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco2 four-state: pass: xcheck: pass
      quartzsite_tpf_eco2 stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco2
      quartzsite_tpf_eco2 clock-skew: pass: port registers FF: 137, clocked -6.4 to +9.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco2 floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1132, 2.50% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 eco2-equiv: pass: equivalence: exit 0 (pass), log in build/eco2_equiv
      quartzsite_tpf_eco2 eco2-equiv-1.0: pass: eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
      quartzsite_tpf_eco2 eco2-spare-list: pass: result PASS
      quartzsite_tpf_eco3 rtl-release: pass: rtl-release eco3: pass: 27 files in build/eco3/src/rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf_eco3 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco3 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco3 four-state: pass: xcheck: pass
      quartzsite_tpf_eco3 stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_eco3
      quartzsite_tpf_eco3 clock-skew: pass: port registers FF: 137, clocked -6.4 to +9.7 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco3 slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco3 floorplan: pass: 1239 passed, 0 failed
      quartzsite_tpf_eco3 eco3-masks: pass: held masks changed: none
      quartzsite_tpf_eco3 eco3-equiv: pass: equivalence: exit 0 (pass), log in build/eco3_equiv
      quartzsite_tpf_eco3 eco3-equiv-eco2: pass: eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL
      quartzsite_tpf_eco3 eco3-spare-list: pass: result PASS
      quartzsite_tpf_1ghz rtl-release: pass: rtl-release 1ghz: pass: 27 files in build/1ghz/src/rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf_1ghz views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_1ghz signoff: pass: SIGNOFF PASS quartzsite_tpf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_1ghz scan-shift: pass: scan shift: pass
      quartzsite_tpf_1ghz four-state: pass: xcheck: pass
      quartzsite_tpf_1ghz stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_1ghz
      quartzsite_tpf_1ghz clock-skew: pass: port registers FF: 137, clocked -7.7 to +9.3 ps from the mean, window 50.0 ps met
      quartzsite_tpf_1ghz slvt-share: pass: SLVT share 0.76%, limit 32% met
      quartzsite_tpf_1ghz floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_1ghz 1ghz-equiv: pass: equivalence: exit 0 (pass), log in build/1ghz_equiv
      quartzsite_tpf_1ghz 1ghz-chain-load: pass:   held back by reads in those waits: learning 0, confidence 0 cycles
      quartzsite_tpf_1ghz 1ghz-bridge-reset: pass: 1ghz-bridge-reset PASS, 80 runs
      quartzsite_tpf_1ghz 1ghz-spare-list: pass: result PASS
      quartzsite_tpf_compact rtl-release: pass: rtl-release compact: pass: 27 files in build/compact/src/rtl equal signoff/rtl_release_1.5.sha256
      quartzsite_tpf_compact views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_compact signoff: pass: SIGNOFF PASS quartzsite_tpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_compact scan-shift: pass: scan shift: pass
      quartzsite_tpf_compact four-state: pass: xcheck: pass
      quartzsite_tpf_compact stream-table-probe: pass: stream table probe: 20 of 20 runs passed, in build/stream_table_compact
      quartzsite_tpf_compact clock-skew: pass: port registers FF: 137, clocked -6.9 to +7.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_compact slvt-share: pass: SLVT share 0.15%, limit 32% met
      quartzsite_tpf_compact floorplan: pass: 1283 passed, 0 failed
      quartzsite_tpf_compact compact-equiv: pass: equivalence: exit 0 (pass), log in build/compact_equiv
      quartzsite_tpf_compact compact-chain-load: pass:   held back by reads in those waits: learning 0, confidence 0 cycles
      quartzsite_tpf_compact compact-spare-list: pass: result PASS
      bench-phases: pass: BENCH-PHASES PASS runs 6800, failures 0, levels base eco2 eco3, tests workload latency credits vectors core_reset fabric_reset resets registers random drops, seeds 220, phases 204, periods 1.176 1.000 ns, 487 s
    NOT SIGNED OFF

The metal-only revision's frozen item::

    FAIL  frozen       14 of 15 items passed, 150 s
            fail layer/M1: 34 changes: _01205_ (VIA12 new at 130.653 134.073), _01205__far (VIA12 new at 93.879 102.375), _09706_ (VIA12 new at 187.893 11

The bench in the whole runs
---------------------------

Each whole run ran its level's ten bench runs in the two-state simulator, with coverage, mutants
and the gate-level runs (three random starts and all ones, on the synthesized and final
netlists). The base's bench check took 74 s with its build, its gate-level runs 772 s and
its mutants 1,014 s; the grade's 156, 856 and 960 s.

.. list-table:: Mutants and coverage in the release runs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``quartzsite_tpf``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.30%
   * - ``quartzsite_tpf_eco``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.30%
   * - ``quartzsite_tpf_eco2``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
   * - ``quartzsite_tpf_eco3``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
   * - ``quartzsite_tpf_1ghz``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%
   * - ``quartzsite_tpf_compact``
     - 29 of 30
     - 20 of 20
     - 99.52%
     - 99.31%

The one survivor on every level is mutant 21, the stream table's write clock inverted, listed as
equivalent with the stream table probe as its test (runs/mutants_2.rst).

Not run here: the full 1,250-phase sweep of runs/bench_phases_1.rst, which ran outside this run.
