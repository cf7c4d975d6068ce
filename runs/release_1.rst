Release 1.0: make signoff from a clean clone
============================================

A fresh clone of commit e7396d2, with build/ empty and an empty HOME, ran ``make signoff``
once: synthesis, both revisions to GDS (the base's flow, then ``make eco`` on its routed
database), the views of both, the sign-off command on each at the release bars
(``signoff run ... --release -j 8``, one after the other), and the project's own checks on
each final layout. It took 6,009 s (1 h 40 min) on this machine. An earlier clean-clone run of d2e5d07 was
stopped during its first sign-off run, once later commits had changed a round script and the
documents, so that the release would cover them. Both layouts came out equal,
line for line in their DEF, to those that signoff_2 and eco_1 had signed off.

Fifteen of the sixteen parts passed. The revision's floorplan check failed, not on the layout
but in the script: make signoff handed it the revision's folder as the base's, and the check
reads the base's floorplan DEF from there::

    FAIL missing build/eco/2_2_scan_swap.def

Commit ac7165c gives that check the base's folder. It changes scripts/signoff_all.sh alone,
which no stage reads, so the same clone was pulled to ac7165c and ``make signoff
REVISIONS=eco CHECKS=floorplan`` ran the failed part again on the same layouts (12 s; make
rebuilt nothing). It passed. The summary lines, the first thirteen and the last of the whole
run and the two of the rerun::

    sign-off summary (logs in build/signoff_all)
      quartzsite_tpf views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf signoff: pass: SIGNOFF PASS quartzsite_tpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      quartzsite_tpf scan-shift: pass: scan shift: pass
      quartzsite_tpf four-state: pass: xcheck: pass
      quartzsite_tpf clock-skew: pass: core_clk skew FF: 25.1 ps over 10683 sinks (mean latency 139.5 ps), target 80 ps met
      quartzsite_tpf slvt-share: pass: SLVT share 0.08%, limit 32% met
      quartzsite_tpf floorplan: pass: 1094 passed, 0 failed
      quartzsite_tpf_eco views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco signoff: pass: SIGNOFF PASS quartzsite_tpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco four-state: pass: xcheck: pass
      quartzsite_tpf_eco clock-skew: pass: core_clk skew FF: 25.3 ps over 10683 sinks (mean latency 139.9 ps), target 80 ps met
      quartzsite_tpf_eco slvt-share: pass: SLVT share 0.19%, limit 32% met
      quartzsite_tpf_eco floorplan: FAIL (exit 2): make[1]: *** [eco/eco.mk:106: eco-check-floorplan] Error 1
      quartzsite_tpf_eco eco-count: pass: pass changed instances 174, 0.39% of the base (limit 3.0%), 0 removed
    NOT SIGNED OFF

    rerun at ac7165c:
      quartzsite_tpf_eco floorplan: pass: 1146 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 174, 0.39% of the base (limit 3.0%), 0 removed
    SIGNED OFF

Release 1.0 is therefore commit ac7165c, with the layouts, views and sign-off runs of the
clean-clone run of e7396d2. Every sign-off figure equals the recorded one (the record check
passed in both runs, 18 and 19 figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - quartzsite_tpf
     - quartzsite_tpf_eco
   * - Verdict at the release bars
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - Setup slack, SS (ns)
     - +0.058
     - +0.058
   * - Hold slack, FF (ns)
     - +0.012
     - +0.012
   * - Logic cells, routed
     - 44,780
     - 44,878
   * - Cell area (um2)
     - 7,745.9
     - 7,759.1
   * - core_clk skew SS / TT / FF (ps, own script)
     - 34.0 / 28.8 / 25.1
     - 34.1 / 28.9 / 25.3
   * - IR drop, worst rail
     - 2.05%
     - 2.05%
   * - Power at the workload (mW)
     - 86.9
     - 87.0
   * - Instances added, resized, moved against the base
     - n/a
     - 98, 76, 10 (0.41%)

The frozen check of the revision passed against the base's final layout (clock tree, logic,
ports, pins other than the 52 request pins, pin order and outline). As in every whole run, the
SRAM figures rest on typical-only views and are estimates, and DRC ran on 72 of the die's 360
windows.
