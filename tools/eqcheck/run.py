#!/usr/bin/env python3
"""Prove a gate netlist of the design equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# cells with no logic that a layout netlist may list
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--libs", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-libs", required=True, help="SRAM Liberty files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden-netlist", help="compare with this netlist instead of the RTL, whose file list"
                        " then only gives the SRAM boxes")
    parser.add_argument("--hints", required=True, help="hints folder of synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="", help="PORT=VALUE ..")
    parser.add_argument("--remove-ports", default="", help="outputs that the RTL ties off and layout rewires")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--rename", default="", help="INSTANCE=NAME ..: registers of the netlist named as in "
                        "the reference, such as a spare flop that a metal change turned into one")
    return parser.parse_args()


def run(command, **keywords):
    print("+ " + " ".join(command), flush=True)
    return subprocess.run(command, **keywords).returncode


def top_module_span(text, top):
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"run.py: module {top} not found in the netlist")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        sys.exit(f"run.py: module {top} has no endmodule")
    return start.start(), end.end()


def demote_ports(body, ports):
    """Turn outputs of the top into internal nets, so that they are not compared."""
    for port in ports:
        header_end = body.index(";")
        header = body[:header_end]
        header, found = re.subn(r"\s*,\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        if not found:
            sys.exit(f"run.py: port {port} is not in the header of the top module")
        body = header + body[header_end:]
        body, found = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if not found:
            sys.exit(f"run.py: no output declaration of {port}")
    return body


def drop_physical_cells(body):
    """Remove fill, tap and decap instances, which have no pins to compare."""
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    dropped = 0

    def keep_or_drop(match):
        nonlocal dropped
        if PHYSICAL_CELLS.match(match.group(1)):
            dropped += 1
            return ""
        return match.group(0)

    return instance.sub(keep_or_drop, body), dropped


def rename_instances(body, pairs):
    """Give instances the reference's register names; the names guide the pairing, and the proof
    still has to show each register's function."""
    for pair in pairs:
        old, new = pair.split("=", 1)
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        body, found = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), body, count=1)
        if not found:
            sys.exit(f"run.py: no instance {old} to rename")
        print(f"netlist: {old} named {new}")
    return body


def prepare_netlist(source, target, top, ports, renames=()):
    with open(source) as handle:
        text = handle.read()
    begin, end = top_module_span(text, top)
    body = demote_ports(text[begin:end], ports)
    body = rename_instances(body, renames)
    body, dropped = drop_physical_cells(body)
    with open(target, "w") as handle:
        handle.write(text[:begin] + body + text[end:])
    print(f"netlist: {len(ports)} ports made internal, {dropped} physical cells left out")


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def main():
    arguments = parse_arguments()
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(inputs)

    libs = arguments.libs.split()
    macro_libs = arguments.macro_libs.split()
    ports = arguments.remove_ports.split()
    for path in libs + macro_libs + [arguments.netlist, arguments.files]:
        if not os.path.isfile(path):
            sys.exit(f"run.py: {path} is missing")
    if not os.path.isfile(os.path.join(arguments.hints, "hints.lec")):
        sys.exit(f"run.py: {arguments.hints} holds no hints.lec")

    # reference from the RTL, SRAMs as boxes
    reference = os.path.join(inputs, "reference.v")
    command = [arguments.synth, "ref", "--top", arguments.top, "-o", reference,
               "--findings", reference + ".findings", "--threads", str(arguments.threads)]
    for lib in macro_libs:
        command += ["--lib", lib]
    for port in ports:
        command += ["--remove-port", port]
    command += ["-f", arguments.files]
    if run(command) != 0:
        sys.exit("run.py: the reference could not be written")
    with open(reference + ".findings") as handle:
        for line in handle:
            kind = line.split(None, 1)[0] if line.strip() else ""
            if kind in ("x", "z", "undriven", "full_case", "parallel_case", "latch", "async"):
                print("reference finding: " + line.rstrip())

    prepare_netlist(arguments.netlist, os.path.join(inputs, "netlist.v"), arguments.top, ports,
                    arguments.rename.split())
    golden = "in/reference.v"
    if arguments.golden_netlist:
        if not os.path.isfile(arguments.golden_netlist):
            sys.exit(f"run.py: {arguments.golden_netlist} is missing")
        prepare_netlist(arguments.golden_netlist, os.path.join(inputs, "golden.v"), arguments.top, ports)
        golden = "in/golden.v"
    shutil.copytree(arguments.hints, os.path.join(inputs, "hints"))

    constants = []
    for pair in arguments.constants.split():
        name, value = pair.split("=")
        constants.append(f"{name}: {int(value)}")
    with open(os.path.join(HERE, "job.yaml.in")) as handle:
        job = handle.read()
    job = (job.replace("@GOLDEN@", golden)
              .replace("@TOP@", arguments.top)
              .replace("@LIBERTY@", quoted(libs + macro_libs))
              .replace("@CLOCKS@", quoted(arguments.clocks.split()))
              .replace("@CONSTANTS@", ", ".join(constants))
              .replace("@THREADS@", str(arguments.threads))
              .replace("@BUDGET@", str(arguments.budget)))
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)

    # The checker refuses paths through links and inputs beside its job, so it runs in the
    # resolved folder with everything one level below.
    with open(os.path.join(out, "eqcheck.out"), "w") as log:
        process = subprocess.Popen([arguments.checker, "--config", "job.yaml"], cwd=out,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "Verdict" in line or "ERROR" in line or "error" in line:
                print(line.rstrip(), flush=True)
        code = process.wait()
    print(f"equivalence: exit {code} ({'pass' if code == 0 else 'fail'}), log in {out}")
    return code


if __name__ == "__main__":
    sys.exit(main())
