Release 1.2: clean-clone make signoff of all four levels
========================================================

Each attempt cloned the repository into an empty folder with an empty ``build/`` (a link to an
empty folder under /var/cache) and an empty HOME, and ran ``make signoff``, which builds all four
levels to GDS, writes their views, runs ``signoff run ... --release -j 8`` on each, one after the
other, and the project's own checks on each final layout.

Attempt 1: commit cb7f13a, failed
---------------------------------

5,793 s, exit 2 (make's error for the script's exit 1). The base, the floorplan revision and the
functional revision passed every part; their sign-off runs gave::

    SIGNOFF PASS quartzsite_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check finding every recorded figure again. The metal-only revision failed::

    quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 16 passed;
      failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, frozen, macros, power, ir,
      goals, record
    quartzsite_tpf_eco3 four-state: FAIL (exit 1): xcheck: FAIL (exit 1, last bench line: none)
            fail files: 29 named files do not exist: build/eco3/src/rtl/tpf_pkg.sv, ...

``make eco3`` built the layout but not the patched copy (build/eco3/src) or its synthesis, which
the layout does not need but the sign-off run and the four-state check read as the revision's
RTL, bench and reference. In the working tree they had been built by hand. Its own checks that
build them on demand (eco3-equiv, eco3-equiv-eco2) passed later in the same run, as did scan
shift, skew (22.4 ps), SLVT (0.16%), the floorplan check (1223 of 1223), the masks (held masks
changed: none) and the spare list. Commit 366ddf9 makes ``make eco3`` build both.

Under ``--release`` an open item fails, so the frozen check's ``layer/M1``, which the record run
showed as OPEN on its 'tool:' row, counts as failed at the release bars.

Attempt 2: commit 366ddf9, the release run
------------------------------------------

6,001 s, exit 2 (make's error for the script's exit 1): every part passed except the metal-only
revision's sign-off, which fails only on the frozen check's ``layer/M1`` (the 'tool:' row, failed
at the release bars). Summary lines::

    quartzsite_tpf views, scan-shift, four-state, spare-list: pass
    quartzsite_tpf signoff: SIGNOFF PASS quartzsite_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    quartzsite_tpf clock-skew 23.1 ps FF; slvt-share 0.14%; floorplan 1173 passed, 0 failed
    quartzsite_tpf_eco signoff: SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    quartzsite_tpf_eco skew 22.9 ps; SLVT 0.17%; floorplan 1225 of 1225; eco-count 0.35%; views, scan shift, four-state, spare list: pass
    quartzsite_tpf_eco2 signoff: SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    quartzsite_tpf_eco2 skew 22.5 ps; SLVT 0.16%; floorplan 1225 of 1225; eco2-count pass; eco2-equiv exit 0;
      eco2-equiv-1.0: differs from the 1.0 RTL; views, scan shift, four-state, spare list: pass
    quartzsite_tpf_eco3 signoff: FAIL: SIGNOFF FAIL quartzsite_tpf_eco3 (not signed off): 29 passed; failed: frozen
    quartzsite_tpf_eco3 skew 22.4 ps; SLVT 0.16%; floorplan 1223 of 1223; eco3-masks: held masks changed: none;
      eco3-equiv exit 0; eco3-equiv-eco2: differs from the functional revision's RTL; views, scan shift,
      four-state, spare list: pass
    NOT SIGNED OFF

The record check found every recorded figure again on all four levels. The base, the floorplan
revision and the functional revision are signed off; the metal-only revision is not, for the one
item in signoff/pending.
