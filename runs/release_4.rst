Release 1.3: clean-clone make signoff of all five levels
========================================================

A fresh clone of commit c7fafa9 in an empty folder, with ``build/`` empty and an empty HOME, ran
``make signoff`` once: synthesis of the base, the functional and metal-only revisions' patched
copies and the 1 GHz grade at 1.000 ns, every level to GDS (the base, ``make eco``, ``make eco2``,
``make eco3`` and ``make 1ghz``), the views of all five, ``signoff run ... --release -j 8`` on each,
one after the other, and the project's own checks on each final layout. It took 8,799 s
(2 h 27 min) on this machine, with the layout stages at the default four threads, and exited 2
(make's error for the script's exit 1).

Every part passed except the metal-only revision's sign-off, which fails only on the frozen
check's ``layer/M1``: the 'tool:' row of signoff/pending, tried again here with the same sign-off
command (1.6d) and the same 23 V1 landings, and failed at the release bars, which leave nothing
open. The record check found every recorded figure again on all five levels (26 of 26 on the
grade). The sign-off command's lock check had no lock to compare beside the clone's folder and
counted as not applicable there; in the working tree it passed on the grade's recorded run
(runs/signoff_4.rst).

The summary lines of the run (the skew lines give the port registers' window; the skew over
every sink at FF was 23.1, 22.9, 22.5, 22.4 and 20.5 ps in the same logs)::

    quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    quartzsite_tpf views, scan-shift, four-state, spare-list: pass
    quartzsite_tpf clock-skew: pass: port registers FF: 137, clocked -8.4 to +12.9 ps from the mean, window 58.8 ps met
    quartzsite_tpf slvt-share: pass: SLVT share 0.14%, limit 32% met
    quartzsite_tpf floorplan: pass: 1173 passed, 0 failed
    quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    quartzsite_tpf_eco views, scan-shift, four-state, eco-spare-list: pass
    quartzsite_tpf_eco clock-skew: pass: port registers FF: 137, clocked -7.0 to +12.8 ps from the mean, window 58.8 ps met
    quartzsite_tpf_eco slvt-share: pass: SLVT share 0.17%; floorplan: 1225 passed, 0 failed
    quartzsite_tpf_eco eco-count: pass: pass changed instances 159, 0.35% of the base (limit 3.0%), 0 removed
    quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    quartzsite_tpf_eco2 views, scan-shift, four-state, eco2-spare-list: pass
    quartzsite_tpf_eco2 clock-skew: pass: port registers FF: 137, clocked -6.9 to +12.6 ps from the mean, window 58.8 ps met
    quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.16%; floorplan: 1225 passed, 0 failed
    quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1133, 2.49% of the base (limit 3.0%), 0 removed
    quartzsite_tpf_eco2 eco2-equiv: pass: equivalence: exit 0 (pass)
    quartzsite_tpf_eco2 eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
    quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    quartzsite_tpf_eco3 views, scan-shift, four-state, eco3-spare-list: pass
    quartzsite_tpf_eco3 clock-skew: pass: port registers FF: 137, clocked -6.9 to +12.6 ps from the mean, window 58.8 ps met
    quartzsite_tpf_eco3 slvt-share: pass: SLVT share 0.16%; floorplan: 1223 passed, 0 failed
    quartzsite_tpf_eco3 eco3-masks: pass: held masks changed: none
    quartzsite_tpf_eco3 eco3-equiv: pass: equivalence: exit 0 (pass)
    quartzsite_tpf_eco3 eco3-equiv-eco2: pass: the revision's netlist differs from the functional revision's RTL
    quartzsite_tpf_1ghz signoff: pass: SIGNOFF PASS quartzsite_tpf_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    quartzsite_tpf_1ghz views, scan-shift, four-state, 1ghz-spare-list: pass
    quartzsite_tpf_1ghz clock-skew: pass: port registers FF: 137, clocked -4.9 to +2.8 ps from the mean, window 50.0 ps met
    quartzsite_tpf_1ghz slvt-share: pass: SLVT share 0.63%, limit 32% met
    quartzsite_tpf_1ghz floorplan: pass: 1225 passed, 0 failed
    quartzsite_tpf_1ghz 1ghz-equiv: pass: equivalence: exit 0 (pass)
    quartzsite_tpf_1ghz 1ghz-chain-load: pass
    quartzsite_tpf_1ghz 1ghz-bridge-reset: pass: 1ghz-bridge-reset PASS, 80 runs
    NOT SIGNED OFF

The base, the floorplan revision, the functional revision and the 1 GHz grade are signed off on
layouts built from this one commit; the metal-only revision is not, for the one item in
signoff/pending. The own count of the functional revision's changed instances (2.49%, moved
cells included) differs from the 2.14% of sign-off's frozen figures that runs/signoff_3.rst
gives; both are under 3%.
