Release 1.1: make signoff of all three levels from a clean clone
================================================================

A fresh clone of commit 815a9c7, with build/ empty and an empty HOME, ran ``make signoff``
once: synthesis, the base to GDS, ``make eco`` on the base's routed database, ``make eco2`` on
the floorplan revision's routed database (patched copy, its synthesis, the netlist patch and
round 1), the views of all three, the sign-off command on each at the release bars
(``signoff run ... --release -j 8``, one after the other), and the project's own checks on each
final layout. It took 4,847 s (1 h 21 min) on this machine, with the layout stages at the
default four threads, and exited 0.

The three final DEFs, and the functional revision's final netlist, are equal byte for byte to
those that the working checkout built from commit e80ddac (same build inputs) and that run
eco2_2 signed off. The record check compared every recorded figure and passed: 26 of 26 for the
base, 27 of 27 for the floorplan revision and 27 of 27 for the functional revision.

The summary lines of the run::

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
      quartzsite_tpf_eco floorplan: pass: 1146 passed, 0 failed
      quartzsite_tpf_eco eco-count: pass: pass changed instances 174, 0.39% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 views: pass: views: clock-to-output falls from corner to corner on every clocked output
      quartzsite_tpf_eco2 signoff: pass: SIGNOFF PASS quartzsite_tpf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      quartzsite_tpf_eco2 scan-shift: pass: scan shift: pass
      quartzsite_tpf_eco2 four-state: pass: xcheck: pass
      quartzsite_tpf_eco2 clock-skew: pass: core_clk skew FF: 26.0 ps over 10692 sinks (mean latency 140.1 ps), target 80 ps met
      quartzsite_tpf_eco2 slvt-share: pass: SLVT share 0.19%, limit 32% met
      quartzsite_tpf_eco2 floorplan: pass: 1146 passed, 0 failed
      quartzsite_tpf_eco2 eco2-count: pass: pass changed instances 1147, 2.56% of the base (limit 3.0%), 0 removed
      quartzsite_tpf_eco2 eco2-equiv-1.0: pass: eco2-equiv-1.0: pass: the revision's netlist differs from the 1.0 RTL
    SIGNED OFF
    elapsed 4847 s

The functional revision's change count against the floorplan revision, the first line of its
``eco2-count`` part (the summary shows the second, against the base)::

    base instances 44890, added 973, removed 0, resized 0, moved 0
    pass changed instances 973, 2.17% of the base (limit 3.0%), 0 removed

The frozen check of the functional revision (``frozen``, 6 of 6) found 0 changes to the clock
tree, ports, pins, pin order and outline against the floorplan revision's final layout, with the
nine new scan flops under ``except``. Its record and lock checks passed (``record 27 of 27``,
``lock 1 of 1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - quartzsite_tpf
     - quartzsite_tpf_eco
     - quartzsite_tpf_eco2
   * - Verdict at the release bars
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (30 passed)
   * - Setup slack, SS (ns)
     - +0.058
     - +0.058
     - +0.050
   * - Hold slack, FF (ns)
     - +0.012
     - +0.012
     - +0.012
   * - Placed cells
     - 44,780
     - 44,878
     - 45,851
   * - Cell area (um2)
     - 7,745.9
     - 7,759.1
     - 7,891.8
   * - IR drop, worst rail (VDD)
     - 2.04%
     - 2.04%
     - 2.04%
   * - Power at the workload (mW)
     - 85.29
     - 85.34
     - 85.37
   * - Requests for a trigger line, workload
     - 3
     - 3
     - 0

IR drop reads 2.04% on every level now, against 2.05% in release 1.0: it follows the power of
the workload, which the new workload lowered from 86.9 to 85.3 mW. As in every whole run, the
SRAM figures rest on typical-only views and are estimates, and DRC ran on 72 of the die's 360
windows. The release run checks the functional revision's netlist against the 1.0 RTL
(``eco2-equiv-1.0``); its proof against the patched RTL (``make eco2-equiv``, exit 0) was run on
the working checkout's build, whose final netlist is equal byte for byte (runs/eco2_2.rst).
