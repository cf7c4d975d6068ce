#!/usr/bin/env python3
"""Testbench regression over seeds, fabric phases and core_clk periods."""

import argparse
import concurrent.futures
import glob
import json
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time

# seed-to-phase map of tb/tpf_tb.sv
PHASE_STEP_PS = 2
PHASE_STEPS = 1250
PHASE_SCRAMBLE = 617
FABRIC_PERIOD_PS = 2500

INFO = re.compile(r"^INFO: test (\S+), seed (\d+), core_clk ([\d.]+) ns, fabric_clk ([\d.]+) ns "
                  r"with phase ([\d.]+) ns")


def phase_of(seed):
    return PHASE_STEP_PS * ((seed * PHASE_SCRAMBLE) % PHASE_STEPS)


def seed_for(phase_ps, lap):
    inverse = pow(PHASE_SCRAMBLE, -1, PHASE_STEPS)
    return (phase_ps // PHASE_STEP_PS * inverse) % PHASE_STEPS + lap * PHASE_STEPS


def tie_phases(core_period_ps):
    """Phases at which a rising fabric edge meets a rising core edge at some time.

    A core edge lies at core/2 + m core, a fabric edge at phase + 1250 + k 2500, so they meet
    when phase + 1250 - core/2 is a multiple of gcd(core, 2500).
    """
    common = math.gcd(core_period_ps, FABRIC_PERIOD_PS)
    return [phase for phase in range(0, FABRIC_PERIOD_PS, PHASE_STEP_PS)
            if (phase + FABRIC_PERIOD_PS // 2 - core_period_ps // 2) % common == 0]


def chosen_ties(core_period_ps, periods_ps):
    """The tie phases of this period that are ties at every period, or all of them if none is."""
    own = tie_phases(core_period_ps)
    shared = set(own)
    for other in periods_ps:
        shared &= set(tie_phases(other))
    return sorted(shared) if shared else own


def run_one(command, test, seed, period, log, timeout):
    words = shlex.split(command) + [f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]

    # A run that times out is ended with every process it started.
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(words, stdout=out, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        except OSError as error:
            return test, seed, period, f"did not start: {error}", log
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"

    verdict = None
    failed = None
    info = None
    with open(log, errors="replace") as text:
        for line in text:
            line = line.rstrip("\n")
            found = INFO.match(line)
            if found:
                info = found
            if line.startswith("BENCH "):
                verdict = line
            if line.startswith("BENCH FAIL") and failed is None:
                failed = line

    expected_phase = phase_of(seed) / 1000.0
    if status == "timeout":
        reason = f"no verdict after {timeout} s"
    elif verdict is None:
        reason = f"no BENCH line, exit {status}"
    elif verdict != "BENCH PASS":
        reason = verdict
    elif failed is not None:
        reason = f"BENCH PASS after {failed}"
    elif status != 0:
        reason = f"BENCH PASS but exit {status}"
    elif info is None:
        reason = "no INFO line with seed and phase"
    elif (int(info.group(2)) != seed or abs(float(info.group(5)) - expected_phase) > 0.0005
          or abs(float(info.group(3)) - float(period)) > 0.0005):
        reason = (f"ran seed {info.group(2)}, period {info.group(3)}, phase {info.group(5)}, "
                  f"expected seed {seed}, period {period}, phase {expected_phase:.3f}")
    else:
        reason = None
    return test, seed, period, reason, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="simulator command, plusargs are added")
    parser.add_argument("--design", required=True, help="design.json whose bench list gives the tests")
    parser.add_argument("--extra-tests", default="", help="regression-only tests")
    parser.add_argument("--periods", default="1.176 1.000")
    parser.add_argument("--seeds", type=int, default=100, help="seeds spread over the phases")
    parser.add_argument("--tie-seeds", type=int, default=2, help="seeds at each tie phase")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--level", action="append", default=[],
                        help="another level's patched copy: NAME|DESIGN|COMMAND|SEEDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [("base", args.design, args.command, args.seeds)]
    for text in args.level:
        fields = text.split("|")
        if len(fields) != 4 or not fields[3].isdigit():
            print(f"BENCH-PHASES FAIL unreadable --level {text!r}")
            return 1
        levels.append((fields[0], fields[1], fields[2], int(fields[3])))
    level_tests = {}
    for name, design, command, seeds in levels:
        try:
            with open(design) as text:
                plusargs = json.load(text)["bench"]["plusargs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"BENCH-PHASES FAIL cannot read the bench list of {design}: {error!r}")
            return 1
        tests = [word[len("+test="):] for line in plusargs for word in line.split() if word.startswith("+test=")]
        if not tests:
            print(f"BENCH-PHASES FAIL no +test= in the bench list of {design}")
            return 1
        level_tests[name] = list(dict.fromkeys(tests + args.extra_tests.split()))
    tests = list(dict.fromkeys(test for name in level_tests for test in level_tests[name]))
    periods = args.periods.split()
    periods_ps = [round(float(period) * 1000) for period in periods]
    os.makedirs(args.out, exist_ok=True)
    for old in glob.glob(os.path.join(args.out, "*.log")):
        os.remove(old)

    # jobs: spread seeds, then seeds on the tie phases of each period
    jobs = []
    phases_seen = set()
    seeds_seen = set()
    for name, design, command, level_seeds in levels:
        for period, period_ps in zip(periods, periods_ps):
            ties = chosen_ties(period_ps, periods_ps)
            seeds = list(range(1, level_seeds + 1))
            seeds += [seed_for(phase, lap) for phase in ties for lap in range(1, args.tie_seeds + 1)]
            seeds = list(dict.fromkeys(seeds))
            print(f"{name}, period {period} ns: tie phases {' '.join(f'{phase / 1000:.3f}' for phase in ties)} ns, "
                  f"{len(seeds)} seeds", flush=True)
            for seed in seeds:
                phases_seen.add(phase_of(seed))
                seeds_seen.add(seed)
                for test in level_tests[name]:
                    log = os.path.join(args.out, f"{name}_{test}_{period}_{seed}.log")
                    jobs.append((command, test, seed, period, log))

    start = time.monotonic()
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, command, test, seed, period, log, args.timeout)
                   for command, test, seed, period, log in jobs]
        for future in concurrent.futures.as_completed(futures):
            try:
                test, seed, period, reason, log = future.result()
            except Exception as error:
                failures.append(("?", "?", 0, f"driver error {error!r}", "?"))
                print(f"FAIL driver error {error!r}", flush=True)
                continue
            if reason is not None:
                failures.append((test, period, seed, reason, log))
                print(f"FAIL {test} period {period} seed {seed} phase {phase_of(seed) / 1000:.3f}: {reason} "
                      f"({log})", flush=True)
    seconds = time.monotonic() - start

    with open(os.path.join(args.out, "failures.txt"), "w") as out:
        for test, period, seed, reason, log in sorted(failures):
            out.write(f"{test} {period} {seed} {phase_of(seed) / 1000:.3f} {reason}\n")

    word = "PASS" if not failures and jobs else "FAIL"
    print(f"BENCH-PHASES {word} runs {len(jobs)}, failures {len(failures)}, "
          f"levels {' '.join(name for name, _, _, _ in levels)}, tests {' '.join(tests)}, "
          f"seeds {len(seeds_seen)}, phases {len(phases_seen)}, periods {' '.join(periods)} ns, "
          f"{seconds:.0f} s")
    return 0 if word == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
