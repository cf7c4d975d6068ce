#!/usr/bin/env python3
"""Plans the repair round of the metal-only change: spare buffers on its long nets.

Every net that the first round rewired and that now runs longer than --length um gets the unused
spare buffer nearest its driver, which takes over the loads farther than --near um from the
driver. The edits are written in the form of the first round's plan.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_wiring import read_wiring  # noqa: E402
from plan_change import FREE_LAYERS, Layout, fail, spare_groups  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the first round's routed DEF")
    parser.add_argument("--nets", required=True, help="the nets that the first round rewired")
    parser.add_argument("--length", type=float, default=50.0)
    parser.add_argument("--near", type=float, default=20.0)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--avoid", action="append", default=[], metavar="GROUP",
                        help="a spare group whose cells the repair must not use")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    wiring = read_wiring(args.def_file, "NETS")
    rewired = [line.strip() for line in open(args.nets) if line.strip()]
    groups = spare_groups(layout)

    def unused(inst):
        master_pins = [pin for pin in layout.pin_net if pin[0] == inst]
        return all(layout.pin_net[pin].startswith("spare_") for pin in master_pins if pin[1] != "Y")

    for name in args.avoid:
        if name not in groups:
            fail(f"no spare group {name} to avoid")
    free_buffers = {group["buf"] for name, group in groups.items()
                    if "buf" in group and unused(group["buf"]) and name not in args.avoid}
    edits = []
    touched = set()
    lines = []
    for net in rewired:
        length = sum(value for _, value in wiring.get(net, {}).get("length", ()))
        if length <= args.length:
            continue
        driver = layout.driver(net)
        if driver is None:
            fail(f"{net} has no driver")
        origin = layout.place(driver[0])
        far = [pin for pin in layout.loads(net) if math.dist(layout.place(pin[0]), origin) > args.near]
        if not far:
            continue
        if not free_buffers:
            fail("no unused spare buffer left")
        buffer = min(free_buffers, key=lambda inst: math.dist(layout.place(inst), origin))
        free_buffers.discard(buffer)
        for pin in [(buffer, "A")] + [(buffer, "Y")]:
            old = layout.pin_net.get(pin)
            if old:
                touched.add(old)
        branch = f"{net}_far"
        edits.append((buffer, "A", net))
        edits.append((buffer, "Y", branch))
        for inst, pin in far:
            edits.append((inst, pin, branch))
        touched |= {net, branch}
        lines.append(f"{net}: {length:.1f} um from {driver[0]}; {buffer} "
                     f"({math.dist(layout.place(buffer), origin):.1f} um away) drives {len(far)} far loads")
    for name in sorted(touched - {net for _, _, net in edits if net.endswith("_far")}):
        if not layout.nets[name][1] <= FREE_LAYERS:
            fail(f"{name} is wired on held layers")

    with open(args.tcl, "w") as out:
        out.write("# Written by eco3/plan_repair.py: spare buffers on the change's long nets\n")
        out.write("set block [ord::get_db_block]\n")
        for net in sorted({net for _, _, net in edits if net.endswith("_far")}):
            out.write(f"odb::dbNet_create $block {net}\n")
        out.write("set eco3_edits {\n")
        for inst, pin, net in edits:
            out.write(f"  {{{{{inst}}} {pin} {net}}}\n")
        out.write("}\n")
    with open(args.nets_out, "w") as out:
        out.write("\n".join(sorted(touched)) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
        used = sorted({inst for inst, _, _ in edits if inst.startswith("spare_")})
        out.write(f"spares used {len(used)}: {' '.join(used)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
