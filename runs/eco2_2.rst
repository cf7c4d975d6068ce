Functional revision signed off whole, and its equivalence proved
================================================================

The layout of commit 03e21db (the round of runs/eco2_1.rst, rebuilt from a clean ``build/``
with ``make gds eco eco2`` at the default four threads of commit e80ddac, whose build inputs
are those of 03e21db) was signed off whole::

    signoff run signoff/quartzsite_tpf_eco2.toml --record -j 8

in 17 minutes, folder build/signoff/quartzsite_tpf_eco2. It wrote the revision's 25 figures to
runs/signoff.csv. The picture is that of runs/eco2_1.rst (runs/eco2_1/final_summary.png).

Summary lines::

    PASS  bench        13 of 13 items passed, 47 s
    PASS  frozen       6 of 6 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 301 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 930 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quartzsite_tpf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of report.json::

    slack    setup/func/SS  pass 0.05046 ns, u_replay.u_arbiter.issue_gen/QN to u_replay.u_arbiter.issue_line[13]/D
             hold/func/FF   pass 0.011826 ns, u_frontend.entry_successor[1][24]/QN to u_frontend.entry_successor[2][12]/SI
             output_setup/func/SS pass 0.15916 ns, u_replay.u_port.pf_data[1]/QN to pf_data[1]
    frozen   clock_tree, ports, pins, pin_order, outline: 0 changes each
             (frozen.except allows 9 changes: the nine new scan flops)
             cells_added 973, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2518
    goals    changed_cells_pct 2.1681 (at most 3); bench_trigger_line_requests 0 (at most 0);
             bench_first_prefetch_cycles 7 (at most 8); train and prefetch rate 1 (at least 1)
    equiv    registers 10766 of 10766 next states, clocks and resets proved equal to the
             synthesised netlist; 86 of 86 outputs; 1298 of 1298 macro inputs
    ir       drop/VDD 2.0393 % (14.3 mV), drop/VSS 1.6869 %, at most 3
    drc      0 violations; the deck ran on 72 of the die's 360 windows
    lvs      0 shorts, 0 of 47159 nets open
    power    85.37 mW on the run test=workload, mode func, corner TT
    bench    workload: chain learns 126, hops 114, filter drops 7, trigger-line requests 0

The sign-off command counts 2,518 nets routed again where the round's own count is 2,000 (every
new net and every net with a new or changed pin): it also counts nets whose wires the router
moved beside the changed ones.

Equivalence
-----------

On this layout the equivalence checker decides both questions (``make eco2-equiv`` and
``make eco2-equiv-1.0``, four threads each):

* the routed netlist against the patched RTL, with the patched RTL's synthesis hints:
  ``EQUIVALENT (exit 0)``, with the Lean checker accepting the certificate of mode replace,
  registers free, ``scan_en`` held at 0, ``control_rule`` off and clock gates as enables
  (about 4 minutes);
* the same netlist against the 1.0 RTL, with 1.0's hints: ``NOT-EQUIVALENT (exit 1)``, "the
  designs differ at pf_data[10] in frame 682", so the change is in the layout.

The inconclusive answers (exit 2) of the previous round's notes were given on the layout of
commit 0e0d421, which carried a net matched by accident (runs/eco2_1.rst, Attempts that failed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan revision (eco_1)
     - Functional revision (eco2_2)
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (29 passed)
   * - Setup slack, SS (ns)
     - +0.058
     - +0.050
   * - Hold slack, FF (ns)
     - +0.012
     - +0.012
   * - Placed cells
     - 44,878
     - 45,851
   * - Cell area (um2)
     - 7,759.1
     - 7,891.8
   * - Synthesized cells
     - 40,073
     - 40,722
   * - IR drop, worst rail
     - 2.05%
     - 2.04%
   * - Power at the workload (mW)
     - 85.34
     - 85.37
   * - Requests for a trigger line, workload
     - 3
     - 0

The floorplan revision passes 30 checks and this one 29, because ``record`` wrote figures here
and compared none; in the floorplan revision's run it compared them.

The project's own checks on this layout, run from the same build (``make eco2-skew``,
``slvt-share``, ``eco2-check-floorplan``, ``eco2-scan-shift``, ``eco2-count``)::

    core_clk skew SS: 35.2 ps over 10692 sinks (mean latency 232.3 ps), target 80 ps met
    core_clk skew TT: 29.7 ps over 10692 sinks (mean latency 172.8 ps), target 80 ps met
    core_clk skew FF: 26.0 ps over 10692 sinks (mean latency 140.1 ps), target 80 ps met
    standard cells 45851: RVT 41682, LVT 4082, SLVT 87
    SLVT share 0.19%, limit 32% met
    scan chains: 16, lengths [88, 711, 712], flops 10766 of 10766
    1146 passed, 0 failed                 (floorplan, pins and chains)
    chains: 16 passed, 0 failed
    scan shift: pass
    base instances 44792, added 1071, removed 0, resized 76, moved 10
    pass changed instances 1147, 2.56% of the base (limit 3.0%), 0 removed

The views of all three levels were written and read back on the same build (``make views``,
last line ``views: clock-to-output falls from corner to corner on every clocked output``).
The four-state reset check of the patched RTL was not run on this build; the release run runs it.
