Release 1.5: clean-clone make signoff of all six levels
=======================================================

A fresh clone of commit e962ea3 in an empty folder beside the project's folder, with ``build/`` an
empty folder under /var/cache and an empty HOME, ran ``make signoff`` once: synthesis of the base,
the patched copies of the functional and metal-only revisions, the 1 GHz grade at 1.000 ns and the
compact derivative at 1.176 ns, every level to GDS, the views of all six,
``signoff run ... --release -j 8`` on each, one after the other, and the project's own checks on
each final layout. It took 10,489 s (2 h 54 min) on this machine, with the
layout stages at four threads, while other runs shared the machine for its first 15 minutes, and
exited 2 (make's error for the script's exit 1). The commits after e962ea3 change documents and
run records only.

Every part passed except the metal-only revision's sign-off, which fails only on the frozen check's
``layer/M1``: the 'tool:' row of signoff/pending, tried again here with the same sign-off command
(1.6d), and failed at the release bars, which leave nothing open. Its other 14 frozen items passed,
the held layers M6 to M9 and V5 to V8 among them, and ``make eco3-masks`` found the held masks
unchanged. The lock check passed on every level (2 or 3 items each), and the record check found every
recorded figure again on all six (26 or 27 figures each, runs/signoff_5.rst). The six final DEFs came out identical to those of the
working tree that runs/signoff_5.rst signed off (compared without their header lines), and each
level's ir check gave the figures of its worst measured phase (runs/ir_phase_3.rst).

The summary lines of the run::

    sign-off summary (logs in build/signoff_all)
      quartzsite_tpf views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf scan-shift: pass: scan shift: pass
      quartzsite_tpf four-state: pass: xcheck: pass
      quartzsite_tpf clock-skew: pass: port registers FF: 137, clocked -7.7 to +9.2 ps from the mean, window 58.8 ps met
      quartzsite_tpf slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf floorplan: pass: 1189 passed, 0 failed
      quartzsite_tpf spare-list: pass: result PASS
      quartzsite_tpf_eco views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco four-state: pass: xcheck: pass
      quartzsite_tpf_eco clock-skew: pass: port registers FF: 137, clocked -6.5 to +9.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 160, 0.35% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco eco-spare-list: pass: result PASS
      quartzsite_tpf_eco2 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco2 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco2 four-state: pass: xcheck: pass
      quartzsite_tpf_eco2 clock-skew: pass: port registers FF: 137, clocked -6.4 to +9.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco2 floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1132, 2.50% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 eco2-equiv: pass: equivalence: exit 0 (pass), log in /var/cache/quartzsite/rel15_build/eco2_equiv
      quartzsite_tpf_eco2 eco2-equiv-1.0: pass: eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
      quartzsite_tpf_eco2 eco2-spare-list: pass: result PASS
      quartzsite_tpf_eco3 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco3 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco3 four-state: pass: xcheck: pass
      quartzsite_tpf_eco3 clock-skew: pass: port registers FF: 137, clocked -6.4 to +9.7 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco3 slvt-share: pass: SLVT share 0.03%, limit 32% met
      quartzsite_tpf_eco3 floorplan: pass: 1239 passed, 0 failed
      quartzsite_tpf_eco3 eco3-masks: pass: held masks changed: none
      quartzsite_tpf_eco3 eco3-equiv: pass: equivalence: exit 0 (pass), log in /var/cache/quartzsite/rel15_build/eco3_equiv
      quartzsite_tpf_eco3 eco3-equiv-eco2: pass: eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL
      quartzsite_tpf_eco3 eco3-spare-list: pass: result PASS
      quartzsite_tpf_1ghz views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_1ghz signoff: pass: SIGNOFF PASS quartzsite_tpf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_1ghz scan-shift: pass: scan shift: pass
      quartzsite_tpf_1ghz four-state: pass: xcheck: pass
      quartzsite_tpf_1ghz clock-skew: pass: port registers FF: 137, clocked -7.7 to +9.3 ps from the mean, window 50.0 ps met
      quartzsite_tpf_1ghz slvt-share: pass: SLVT share 0.76%, limit 32% met
      quartzsite_tpf_1ghz floorplan: pass: 1241 passed, 0 failed
      quartzsite_tpf_1ghz 1ghz-equiv: pass: equivalence: exit 0 (pass), log in /var/cache/quartzsite/rel15_build/1ghz_equiv
      quartzsite_tpf_1ghz 1ghz-chain-load: pass:   held back by reads in those waits: learning 3, confidence 4 cycles
      quartzsite_tpf_1ghz 1ghz-bridge-reset: pass: 1ghz-bridge-reset PASS, 80 runs
      quartzsite_tpf_1ghz 1ghz-spare-list: pass: result PASS
      quartzsite_tpf_compact views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_compact signoff: pass: SIGNOFF PASS quartzsite_tpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_compact scan-shift: pass: scan shift: pass
      quartzsite_tpf_compact four-state: pass: xcheck: pass
      quartzsite_tpf_compact clock-skew: pass: port registers FF: 137, clocked -6.9 to +7.3 ps from the mean, window 58.8 ps met
      quartzsite_tpf_compact slvt-share: pass: SLVT share 0.15%, limit 32% met
      quartzsite_tpf_compact floorplan: pass: 1283 passed, 0 failed
      quartzsite_tpf_compact compact-equiv: pass: equivalence: exit 0 (pass), log in /var/cache/quartzsite/rel15_build/compact_equiv
      quartzsite_tpf_compact compact-chain-load: pass:   held back by reads in those waits: learning 1, confidence 3 cycles
      quartzsite_tpf_compact compact-spare-list: pass: result PASS
    NOT SIGNED OFF

The metal-only revision's frozen item::

    FAIL  frozen       14 of 15 items passed, 187 s
            fail layer/M1: 34 changes: _01205_ (VIA12 new at 130.653 134.073), _01205__far (VIA12 new
            at 93.879 102.375), ... and 29 more [open: tool: counts each V1 via (VIA12, which DEF
            writes on M1) as M1 wiring ...]
