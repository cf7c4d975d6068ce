#!/usr/bin/env python3
"""Runs the landing checks in order and prints one line per check and a closing count."""

import subprocess
import sys
import time

SIGNOFF_CONFIG = "signoff/quartzsite_tpf.toml"
ECO_CONFIG = "signoff/quartzsite_tpf_eco.toml"
ECO2_CONFIG = "signoff/quartzsite_tpf_eco2.toml"
ECO3_CONFIG = "signoff/quartzsite_tpf_eco3.toml"
GRADE_CONFIG = "signoff/quartzsite_tpf_1ghz.toml"
COMPACT_CONFIG = "signoff/quartzsite_tpf_compact.toml"

STEPS = [
    ("lint", "make lint"),
    ("model", "python3 model/test_model.py"),
    ("case list", "python3 tests/tb_cases.py --check"),
    ("lock, design, bench, coverage, mutants",
     f"signoff run {SIGNOFF_CONFIG} --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function"),
    ("four-state reset check", "bash tools/sim_fourstate.sh"),
    ("synthesis", "make synth"),
    ("placement", "make place"),
    ("floorplan and scan targets", "make check-floorplan"),
    ("scan shift through every chain", "make scan-shift"),
    ("equivalence of the placed netlist", "make equiv NETLIST=build/layout/3_place.v"),
    ("early sign-off of the placed design",
     f"signoff run {SIGNOFF_CONFIG} --early build/layout/3_place.def --out build/signoff/ci-early"),
    ("revision's pins on the placed design", "make eco-trial"),
    ("revision's floorplan and pin sides", "make eco-trial-check"),
    ("early sign-off of the revision's placed trial",
     f"signoff run {ECO_CONFIG} --early build/eco_trial/1_pins.def --out build/signoff/eco_ci_early"),
    ("functional revision's patch on a copy", "make eco2-src"),
    ("functional revision's bench on the patched RTL",
     f"signoff run {ECO2_CONFIG} --only design,bench -j 6 --out build/signoff/eco2-ci-function"),
    ("functional revision's synthesis", "make eco2-synth"),
    ("early sign-off of the functional revision's synthesized netlist",
     f"signoff run {ECO2_CONFIG} --early build/eco2/synth/quartzsite_tpf.v --out build/signoff/eco2_ci_early"),
    ("metal-only revision's patches on a copy", "make eco3-src"),
    ("metal-only revision's bench on the patched RTL",
     f"signoff run {ECO3_CONFIG} --only design,bench -j 6 --out build/signoff/eco3-ci-function"),
    ("metal-only revision's synthesis", "make eco3-synth"),
    ("early sign-off of the metal-only revision's synthesized netlist",
     f"signoff run {ECO3_CONFIG} --early build/eco3/synth/quartzsite_tpf.v --out build/signoff/eco3_ci_early"),
    ("1 GHz grade's patches on a copy", "make 1ghz-src"),
    ("1 GHz grade's bench on the patched RTL at 1.000 ns",
     f"signoff run {GRADE_CONFIG} --only design,bench -j 6 --out build/signoff/1ghz-ci-function"),
    ("1 GHz grade's synthesis at 1.000 ns", "make 1ghz-synth"),
    ("early sign-off of the 1 GHz grade's synthesized netlist",
     f"signoff run {GRADE_CONFIG} --early build/1ghz/synth/quartzsite_tpf.v --out build/signoff/1ghz_ci_early"),
    ("compact derivative's patches on a copy", "make compact-src"),
    ("every level's RTL against release 1.7's", "make rtl-release"),
    ("compact derivative's synthesis", "make compact-synth"),
    ("compact derivative's placement", "make compact-place"),
    ("compact derivative's floorplan and scan targets", "make compact-check-floorplan COMPACT_CHECK_STAGE=3_place"),
    ("early sign-off of the compact derivative's placed design",
     f"signoff run {COMPACT_CONFIG} --early build/compact/3_place.def --out build/signoff/compact_ci_early"),
]


def main():
    passed = 0
    failed = 0
    skip_rest = False
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {command}", flush=True)
        if skip_rest and name not in ("lint", "model", "case list"):
            # a later step needs the build that failed, so it counts as failed, not skipped
            print(f"FAIL {name}: not run, an earlier build step failed", flush=True)
            failed += 1
            continue
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
            passed += 1
        else:
            print(f"FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)
            failed += 1
            if name in ("synthesis", "placement"):
                skip_rest = True
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
