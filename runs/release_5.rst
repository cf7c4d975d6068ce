Release 1.4: clean-clone make signoff of all six levels
=======================================================

A fresh clone of commit c77ff4c in an empty folder under /var/cache, with ``build/`` empty and an
empty HOME, ran ``make signoff`` once: synthesis of the base, the patched copies of the functional
and metal-only revisions, the 1 GHz grade at 1.000 ns and the compact derivative at 1.176 ns, every
level to GDS, the views of all six, ``signoff run ... --release -j 8`` on each, one after the other,
and the project's own checks on each final layout. It took 9,235 s (2 h 34 min) on this machine,
with the layout stages at the default four threads, and exited 2 (make's error for the script's
exit 1). The commits after c77ff4c change documents and run records only.

Every part passed except the metal-only revision's sign-off, which fails only on the frozen check's
``layer/M1``: the 'tool:' row of signoff/pending, tried again here with the same sign-off command
(1.6d) and the same 23 V1 landings, and failed at the release bars, which leave nothing open. The
record check passed on all six levels (26 or 27 recorded figures each). The lock check had no lock
beside the clone's folder and counted as not applicable. The layouts of the base, the 1 GHz grade,
the metal-only revision and the compact derivative came out identical to those of the working tree
(DEF compared without its header), so the five released levels kept their release 1.3 layouts.

The summary lines of the run::

    sign-off summary (logs in build/signoff_all)
      quartzsite_tpf views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf scan-shift: pass: scan shift: pass
      quartzsite_tpf four-state: pass: xcheck: pass
      quartzsite_tpf clock-skew: pass: port registers FF: 137, clocked -8.4 to +12.9 ps from the mean, window 58.8 ps met
      quartzsite_tpf slvt-share: pass: SLVT share 0.14%, limit 32% met
      quartzsite_tpf floorplan: pass: 1173 passed, 0 failed
      quartzsite_tpf spare-list: pass: result PASS
      quartzsite_tpf_eco views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      quartzsite_tpf_eco scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco four-state: pass: xcheck: pass
      quartzsite_tpf_eco clock-skew: pass: port registers FF: 137, clocked -7.0 to +12.8 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco slvt-share: pass: SLVT share 0.17%, limit 32% met
      quartzsite_tpf_eco floorplan: pass: 1225 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 159, 0.35% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco eco-spare-list: pass: result PASS
      quartzsite_tpf_eco2 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      quartzsite_tpf_eco2 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco2 four-state: pass: xcheck: pass
      quartzsite_tpf_eco2 clock-skew: pass: port registers FF: 137, clocked -6.9 to +12.6 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.16%, limit 32% met
      quartzsite_tpf_eco2 floorplan: pass: 1225 passed, 0 failed
      quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1133, 2.49% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 eco2-equiv: pass: equivalence: exit 0 (pass)
      quartzsite_tpf_eco2 eco2-equiv-1.0: pass: eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
      quartzsite_tpf_eco2 eco2-spare-list: pass: result PASS
      quartzsite_tpf_eco3 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
      quartzsite_tpf_eco3 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco3 four-state: pass: xcheck: pass
      quartzsite_tpf_eco3 clock-skew: pass: port registers FF: 137, clocked -6.9 to +12.6 ps from the mean, window 58.8 ps met
      quartzsite_tpf_eco3 slvt-share: pass: SLVT share 0.16%, limit 32% met
      quartzsite_tpf_eco3 floorplan: pass: 1223 passed, 0 failed
      quartzsite_tpf_eco3 eco3-masks: pass: held masks changed: none
      quartzsite_tpf_eco3 eco3-equiv: pass: equivalence: exit 0 (pass)
      quartzsite_tpf_eco3 eco3-equiv-eco2: pass: eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL
      quartzsite_tpf_eco3 eco3-spare-list: pass: result PASS
      quartzsite_tpf_1ghz views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_1ghz signoff: pass: SIGNOFF PASS quartzsite_tpf_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_1ghz scan-shift: pass: scan shift: pass
      quartzsite_tpf_1ghz four-state: pass: xcheck: pass
      quartzsite_tpf_1ghz clock-skew: pass: port registers FF: 137, clocked -4.9 to +2.8 ps from the mean, window 50.0 ps met
      quartzsite_tpf_1ghz slvt-share: pass: SLVT share 0.63%, limit 32% met
      quartzsite_tpf_1ghz floorplan: pass: 1225 passed, 0 failed
      quartzsite_tpf_1ghz 1ghz-equiv: pass: equivalence: exit 0 (pass)
      quartzsite_tpf_1ghz 1ghz-chain-load: pass:   held back by reads in those waits: learning 3, confidence 4 cycles
      quartzsite_tpf_1ghz 1ghz-bridge-reset: pass: 1ghz-bridge-reset PASS, 80 runs
      quartzsite_tpf_1ghz 1ghz-spare-list: pass: result PASS
      quartzsite_tpf_compact views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_compact signoff: pass: SIGNOFF PASS quartzsite_tpf_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf_compact scan-shift: pass: scan shift: pass
      quartzsite_tpf_compact four-state: pass: xcheck: pass
      quartzsite_tpf_compact clock-skew: pass: port registers FF: 137, clocked -9.6 to +11.8 ps from the mean, window 58.8 ps met
      quartzsite_tpf_compact slvt-share: pass: SLVT share 0.14%, limit 32% met
      quartzsite_tpf_compact floorplan: pass: 1283 passed, 0 failed
      quartzsite_tpf_compact compact-equiv: pass: equivalence: exit 0 (pass)
      quartzsite_tpf_compact compact-chain-load: pass:   held back by reads in those waits: learning 1, confidence 3 cycles
      quartzsite_tpf_compact compact-spare-list: pass: result PASS
    NOT SIGNED OFF

The base, the floorplan and functional revisions, the 1 GHz grade and the compact derivative are
signed off on layouts built from this one commit; the metal-only revision is not, for the one item
in signoff/pending.
