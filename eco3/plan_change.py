#!/usr/bin/env python3
"""Plans the metal-only change of CTRL.TRIGGER_REPEAT on the functional revision's final layout.

The change is built from spare cells alone. The script finds the design nets that it reads,
chooses the spare groups and the scan hop by distance, checks that every net it touches is wired
only on the layers that the change may rewire, and writes the edits as database commands with the
new scan chain list.
"""

import argparse
import math
import re
import sys

# Layers whose wiring the change may rewrite. A net wired on any other layer is never touched,
# because rewiring it would change a held mask.
FREE_LAYERS = {"M2", "M3", "M4", "M5", "VIA12", "VIA23", "VIA34", "VIA45"}


def fail(message):
    print(f"plan_change: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            fail(f"{path}: no UNITS line")
        self.dbu = int(units.group(1))
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            fail(f"{path}: no COMPONENTS section")
        self.insts = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            if not place:
                fail(f"{path}: component {name} has no place")
            self.insts[unescape(name)] = (master, int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS")
        if start < 0 or end < 0:
            fail(f"{path}: no NETS section")
        self.nets = {}
        self.pin_net = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
            name, body = match.groups()
            name = unescape(name)
            head = body.split("+", 1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \( -?\d+ -?\d+ \) \(", body))
            layers |= {via[:5] for via in re.findall(r"\b(VIA\d\d)", body)}
            self.nets[name] = (pins, layers)
            for pin in pins:
                self.pin_net[pin] = name

    def net(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            fail(f"{inst}/{pin} is on no net")
        return net

    def driver(self, net):
        for inst, pin in self.nets[net][0]:
            if inst != "PIN" and pin in ("Y", "QN", "Q", "H", "L"):
                return inst, pin
        return None

    def loads(self, net):
        driver = self.driver(net)
        return [pin for pin in self.nets[net][0] if pin != driver and pin[0] != "PIN"]

    def master(self, inst):
        return self.insts[inst][0]

    def place(self, inst):
        return self.insts[inst][1:]

    def rewirable(self, net):
        return self.nets[net][1] <= FREE_LAYERS


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def expect_master(layout, inst, pattern):
    if inst not in layout.insts:
        fail(f"{inst} is not in the layout")
    if not re.match(pattern, layout.master(inst)):
        fail(f"{inst} is a {layout.master(inst)}, not a {pattern}")


def follow_buffers(layout, net):
    """Nets reached from net through buffers and inverters, each with its polarity against net."""
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for inst, pin in layout.loads(current):
            master = layout.master(inst)
            if not re.match(r"(BUF|INV|HB)", master):
                continue
            output = layout.pin_net.get((inst, "Y"))
            if output and output not in found:
                found[output] = found[current] ^ (1 if master.startswith("INV") else 0)
                queue.append(output)
    return found


def nearest_copy(layout, net, polarity, anchor, required=True):
    """The rewirable net of the given polarity, among the buffer copies of net, nearest anchor."""
    best = None
    for copy, copy_polarity in follow_buffers(layout, net).items():
        if copy_polarity != polarity or not layout.rewirable(copy):
            continue
        driver = layout.driver(copy)
        if driver is None:
            continue
        gap = distance(layout.place(driver[0]), anchor)
        if best is None or gap < best[0]:
            best = (gap, copy)
    if best is None:
        if required:
            fail(f"no rewirable copy of {net} with polarity {polarity}")
        return None
    return best[1]


def spare_groups(layout):
    groups = {}
    for name, (master, x, y) in layout.insts.items():
        match = re.match(r"(spare_\d\d_\d)_(\w+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        fail("the layout has no spare cells")
    return groups


def group_place(layout, group):
    places = [layout.place(inst) for inst in group.values()]
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def read_chains(path):
    header = []
    chains = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#") and not chains:
            header.append(line)
        elif line.startswith("chain "):
            chains.append([line.split(), []])
        elif line.strip():
            if not chains:
                fail(f"{path}: a flop before the first chain line")
            chains[-1][1].append(line.strip())
    return header, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the functional revision's final DEF")
    parser.add_argument("--chains", required=True, help="its scan chain list")
    parser.add_argument("--tcl", required=True, help="edits to write, as database commands")
    parser.add_argument("--chains-out", required=True, help="scan chain list with the used flop")
    parser.add_argument("--nets-out", required=True, help="nets whose wiring the change rewrites")
    parser.add_argument("--report", required=True)
    parser.add_argument("--avoid", action="append", default=[], metavar="GROUP",
                        help="a spare group whose cells the change must not use")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    groups = spare_groups(layout)

    # Design nets, found from registers and cells of the functional revision's netlist, each
    # checked by the cell that drives it
    enable_flop = "u_regs.cfg_enable$_SDFFE_PP1P_"
    expect_master(layout, enable_flop, r"SDFH")
    enable_next = layout.driver(layout.net(enable_flop, "D"))
    expect_master(layout, enable_next[0], r"(OA33x|AO221x)")
    # cfg_enable's next state is rst | (write ? wdata[0] : q): an OA33 of (rst, write, q) and
    # (rst, !write, wdata[0]), or an AO221 of (q, !write), (wdata[0], write) and rst
    if re.match(r"OA33x", layout.master(enable_next[0])):
        write = layout.net(enable_next[0], "A2")
        write_n = layout.net(enable_next[0], "B2")
    else:
        enable_q = layout.net(enable_flop, "QN")
        pairs = [(layout.net(enable_next[0], f"{side}1"), layout.net(enable_next[0], f"{side}2")) for side in "AB"]
        def holds_q(net):
            driver = layout.driver(net)
            return re.match(r"INVx", layout.master(driver[0])) and layout.net(driver[0], "A") == enable_q
        hold = [pair for pair in pairs if any(holds_q(net) for net in pair)]
        if len(hold) != 1:
            fail(f"cfg_enable's AO221 has {len(hold)} terms with the register's own value, not one")
        write_n = hold[0][1] if holds_q(hold[0][0]) else hold[0][0]
        other = pairs[1] if hold[0] is pairs[0] else pairs[0]
        inverted = [net for net in other if re.match(r"INVx", layout.master(layout.driver(net)[0]))
                    and layout.net(layout.driver(net)[0], "A") == write_n]
        if len(inverted) != 1:
            fail(f"cfg_enable's AO221 has no term with the inverse of {write_n}")
        write = inverted[0]
    expect_master(layout, layout.driver(write)[0], r"INVx")
    if layout.net(layout.driver(write)[0], "A") != write_n:
        fail(f"{write} is not the inverse of {write_n}")

    reset_flop = "u_core_reset.stage2$_DFF_P_"
    expect_master(layout, reset_flop, r"SDFH")
    wdata_flop = "u_bridge.wdata[2]$_DFFE_PP_"
    expect_master(layout, wdata_flop, r"SDFH")

    # CTRL's read select, !addr[6] && addr[4:2] == 0, as two AND2 of the inverted address
    # register outputs that the read mux of rdata[0] already uses
    read_flop = "u_regs.rdata[2]$_DFFE_PP_"
    expect_master(layout, read_flop, r"SDFH")
    # rdata's registers are clock-gated by the access, so D is the read value alone. The term goes
    # in at D, or where D is wired on a held layer, at the lone OR input of the AO cell driving it.
    read_target = (read_flop, "D")
    read_d = layout.net(read_flop, "D")
    read_driver = layout.driver(read_d)[0]
    if not layout.rewirable(read_d):
        lone_inputs = {"AO21x": "B", "AO211x": "B", "AO31x": "B", "AO221x": "C"}
        lone = next((pin for prefix, pin in lone_inputs.items() if layout.master(read_driver).startswith(prefix)), None)
        if lone is None:
            fail(f"rdata[2]'s D is wired on a held layer and its driver {read_driver} has no lone OR input")
        read_target = (read_driver, lone)
        read_d = layout.net(read_driver, lone)
    address_flops = {bit: f"u_bridge.addr[{bit}]$_DFFE_PP_" for bit in (2, 3, 4, 6)}
    address_n = {}
    for bit, flop in address_flops.items():
        expect_master(layout, flop, r"SDFH")
        address_n[bit] = follow_buffers(layout, layout.net(flop, "QN"))
    select_high = select_low = None
    for net, (pins, layers) in layout.nets.items():
        driver = layout.driver(net)
        if driver is None or not re.match(r"AND2x", layout.master(driver[0])):
            continue
        inputs = {layout.net(driver[0], "A"), layout.net(driver[0], "B")}
        if all(any(address_n[bit].get(i) == 0 for i in inputs) for bit in (4, 6)) and \
                all(any(address_n[bit].get(i) == 0 for bit in (4, 6)) for i in inputs):
            select_high = net if select_high is None or layout.rewirable(net) else select_high
        if all(any(address_n[bit].get(i) == 0 for i in inputs) for bit in (2, 3)) and \
                all(any(address_n[bit].get(i) == 0 for bit in (2, 3)) for i in inputs):
            select_low = net if select_low is None or layout.rewirable(net) else select_low
    # Where synthesis left no such AND2, a spare NOR2 of the true bits makes that half too.

    trig_flop = "u_replay.u_arbiter.issue_trig$_DFFE_PP_"
    expect_master(layout, trig_flop, r"SDFH")
    trig_n = layout.net(trig_flop, "QN")
    # The functional revision's netlist patch takes !issue_trig into an AND2 (the request passes
    # while the context does not offer its trigger word), or through an inverter into an OR2 (the
    # request is held while it does). The first net along that path that the change may rewire
    # gives its load the new term: !(issue_trig && bit_n) where the net is !issue_trig, and
    # issue_trig && bit_n where it is issue_trig.
    # Where every net of that path is wired on a held layer, a spare AO22 after the gate chooses
    # between its output and its other input, which is the output without the term.
    trig_net = trig_n
    trig_polarity = 1
    trig_mux = None
    while True:
        # a scan input, directly or through a buffer that feeds only scan inputs, is no use
        trig_users = [pin for pin in layout.loads(trig_net) if pin[1] != "SI"
                      and not (re.match(r"BUFx", layout.master(pin[0]))
                               and all(load[1] == "SI" for load in layout.loads(layout.net(pin[0], "Y"))))]
        if len(trig_users) != 1:
            fail(f"{trig_net} on issue_trig's path has {len(trig_users)} functional loads, not one")
        trig_user = trig_users[0]
        if layout.rewirable(trig_net):
            break
        if re.match(r"INVx", layout.master(trig_user[0])):
            trig_net = layout.net(trig_user[0], "Y")
            trig_polarity ^= 1
            continue
        expect_master(layout, trig_user[0], r"(AND2x|OR2x)")
        other = "B" if trig_user[1] == "A" else "A"
        trig_mux = (layout.net(trig_user[0], other), layout.net(trig_user[0], "Y"))
        break
    expect_master(layout, trig_user[0], r"(AND2x|INVx|OR2x)")

    # Spare groups: the register's group next to the gate that it drives, where the issue path
    # stays short, and the read and write logic's group next to the register block
    def nearest_group(anchor, kinds, taken):
        best = None
        for name, group in groups.items():
            if name in taken or not all(kind in group for kind in kinds):
                continue
            gap = distance(group_place(layout, group), anchor)
            if best is None or gap < best[0]:
                best = (gap, name)
        if best is None:
            fail(f"no free spare group with {kinds}")
        return best[1]

    issue_anchor = layout.place(trig_user[0])
    for name in args.avoid:
        if name not in groups:
            fail(f"no spare group {name} to avoid")
    register_group = nearest_group(issue_anchor, ["flop", "nand2_a", "inv", "mux"], set(args.avoid))
    block_anchor = tuple(sum(c) / 3 for c in zip(layout.place(read_driver), layout.place(layout.driver(write)[0]),
                                                 layout.place(read_flop)))
    logic_group = nearest_group(block_anchor, ["nor2_a", "nor2_b", "aoi21", "nand2_a", "oai21", "inv"],
                                {register_group, *args.avoid})
    spare = dict(groups[register_group])
    logic = dict(groups[logic_group])
    logic_place = group_place(layout, groups[logic_group])
    # Each of these needs the register's true value. Where every inverted copy of its QN is wired
    # on a held layer, a spare inverter of the nearest free group makes one from a rewirable copy.
    inverters = []
    taken = {register_group, logic_group, *args.avoid}

    # A copy of the flop's QN at the given polarity, 1 being the register's value, made by a
    # spare inverter where no buffered copy of that polarity can be rewired
    def output_copy(flop, polarity, name):
        copy = nearest_copy(layout, layout.net(flop, "QN"), polarity, logic_place, required=False)
        if copy is not None:
            return copy
        source = nearest_copy(layout, layout.net(flop, "QN"), polarity ^ 1, logic_place)
        group = nearest_group(logic_place, ["inv"], taken)
        taken.add(group)
        inverters.append((groups[group]["inv"], source, f"eco3_{name}"))
        return f"eco3_{name}"

    def true_copy(flop, name):
        return output_copy(flop, 1, name)

    # The reset synchronizer's second stage holds the inverted reset, so its QN is the reset.
    reset = output_copy(reset_flop, 0, "reset")
    wdata = true_copy(wdata_flop, "wdata")

    # Where the revision's AND2 of two inverted address bits is wired on a held layer, a spare NOR2
    # of the true bits makes that half of the read select.
    nors = []
    selects = {}
    for name, net, bits in (("select_high", select_high, (4, 6)), ("select_low", select_low, (2, 3))):
        if net is not None and layout.rewirable(net):
            selects[name] = net
            continue
        group = nearest_group(logic_place, ["nor2_a"], taken)
        taken.add(group)
        first, second = (true_copy(address_flops[bit], f"address_{bit}") for bit in bits)
        nors.append((groups[group]["nor2_a"], first, second, f"eco3_{name}"))
        selects[name] = f"eco3_{name}"
    select_high, select_low = selects["select_high"], selects["select_low"]

    # Scan: the hop of a core_clk chain whose detour through the new flop is shortest
    header, chains = read_chains(args.chains)
    flop = spare["flop"]
    flop_place = layout.place(flop)
    best = None
    for chain in chains:
        words, members = chain
        if words[2] != "core_clk":
            continue
        for index in range(1, len(members)):
            before, after = members[index - 1], members[index]
            # the net into the next flop's SI, which a buffer may stand on after the QN
            hop_net = layout.net(after, "SI")
            enable = layout.net(after, "SE")
            if not layout.rewirable(hop_net) or not layout.rewirable(enable):
                continue
            detour = distance(layout.place(before), flop_place) + distance(flop_place, layout.place(after)) \
                - distance(layout.place(before), layout.place(after))
            if best is None or detour < best[0]:
                best = (detour, chain, index)
    if best is None:
        fail("no rewirable scan hop")
    _, chain, index = best
    before, after = chain[1][index - 1], chain[1][index]
    hop_net = layout.net(after, "SI")
    scan_enable = layout.net(after, "SE")

    # Logic, with the flop holding the bit itself, so that its QN is !bit:
    #   hold = !(write || bit_n) = !write && bit        NOR2
    #   mux_n = !((write && wdata) || hold)             AOI21
    #   bit_next = !(rst || mux_n)                      NOR2, the synchronous reset
    #   select_n = !(read select high && low)           NAND2
    #   read_d_new = read_d || !(select_n || bit_n)     an inverter and OAI21, into rdata[2]'s D
    #   trig_pass = !(issue_trig && bit_n)              inverter and NAND2, where the net is !issue_trig
    #   trig_hold = issue_trig && bit_n                 NAND2 and inverter, where it is issue_trig
    #   out = bit ? other input : gate output           inverter and AO22, where neither may be rewired
    bit_n = "eco3_trigger_repeat_n"
    edits = [
        # (instance, pin, net): the pin leaves its net, the tie net or a design net, for this one
        (logic["nor2_a"], "A", write),
        (logic["nor2_a"], "B", bit_n),
        (logic["nor2_a"], "Y", "eco3_hold"),
        (logic["aoi21"], "A1", write),
        (logic["aoi21"], "A2", wdata),
        (logic["aoi21"], "B", "eco3_hold"),
        (logic["aoi21"], "Y", "eco3_write_mux_n"),
        (logic["nor2_b"], "A", reset),
        (logic["nor2_b"], "B", "eco3_write_mux_n"),
        (logic["nor2_b"], "Y", "eco3_trigger_repeat_next"),
        (flop, "D", "eco3_trigger_repeat_next"),
        (flop, "QN", bit_n),
        (logic["nand2_a"], "A", select_high),
        (logic["nand2_a"], "B", select_low),
        (logic["nand2_a"], "Y", "eco3_read_select_n"),
        (logic["oai21"], "A1", "eco3_read_select_n"),
        (logic["oai21"], "A2", bit_n),
        (logic["inv"], "A", read_d),
        (logic["inv"], "Y", "eco3_read_d_n"),
        (logic["oai21"], "B", "eco3_read_d_n"),
        (logic["oai21"], "Y", "eco3_read_d"),
        (*read_target, "eco3_read_d"),
    ]
    for inverter, source, output in inverters:
        edits += [(inverter, "A", source), (inverter, "Y", output)]
    for nor, first, second, output in nors:
        edits += [(nor, "A", first), (nor, "B", second), (nor, "Y", output)]
    if trig_mux is not None:
        without, output = trig_mux
        edits += [
            (spare["inv"], "A", bit_n),
            (spare["inv"], "Y", "eco3_trigger_repeat"),
            (spare["mux"], "A1", without),
            (spare["mux"], "A2", "eco3_trigger_repeat"),
            (spare["mux"], "B1", output),
            (spare["mux"], "B2", bit_n),
        ]
        edits += [(inst, pin, "eco3_trigger_out") for inst, pin in layout.loads(output)]
        edits += [(spare["mux"], "Y", "eco3_trigger_out")]
    elif trig_polarity:
        edits += [
            (spare["inv"], "A", trig_net),
            (spare["inv"], "Y", "eco3_issue_trig"),
            (spare["nand2_a"], "A", "eco3_issue_trig"),
            (spare["nand2_a"], "B", bit_n),
            (spare["nand2_a"], "Y", "eco3_trigger_pass"),
            (trig_user[0], trig_user[1], "eco3_trigger_pass"),
        ]
    else:
        hold_group = nearest_group(issue_anchor, ["inv"], taken)
        taken.add(hold_group)
        edits += [
            (spare["nand2_a"], "A", trig_net),
            (spare["nand2_a"], "B", bit_n),
            (spare["nand2_a"], "Y", "eco3_trigger_hold_n"),
            (groups[hold_group]["inv"], "A", "eco3_trigger_hold_n"),
            (groups[hold_group]["inv"], "Y", "eco3_trigger_hold"),
            (trig_user[0], trig_user[1], "eco3_trigger_hold"),
        ]
    edits += [
        # scan: before -> flop -> after
        (flop, "SI", hop_net),
        (flop, "SE", scan_enable),
        (after, "SI", bit_n),
    ]

    # Every design net that gains or loses a pin must be rewirable
    touched = set()
    new_nets = {net for _, _, net in edits if net.startswith("eco3_")}
    for inst, pin, net in edits:
        old = layout.pin_net.get((inst, pin))
        for name in (old, net):
            if name is not None and name not in new_nets:
                touched.add(name)
    for name in sorted(touched):
        if not layout.rewirable(name):
            fail(f"{name} is wired on {sorted(layout.nets[name][1] - FREE_LAYERS)}, which the change may not touch")

    with open(args.tcl, "w") as out:
        out.write("# Written by eco3/plan_change.py: the metal-only change as pin moves between nets\n")
        out.write("set block [ord::get_db_block]\n")
        for net in sorted(new_nets):
            out.write(f"odb::dbNet_create $block {net}\n")
        out.write("set eco3_edits {\n")
        for inst, pin, net in edits:
            out.write(f"  {{{{{inst}}} {pin} {net}}}\n")
        out.write("}\n")
    with open(args.nets_out, "w") as out:
        out.write("\n".join(sorted(touched | new_nets)) + "\n")

    chain[1].insert(index, flop)
    chain[0][3] = str(len(chain[1]))
    with open(args.chains_out, "w") as out:
        out.write("\n".join(header) + "\n")
        for words, members in chains:
            out.write(" ".join(words) + "\n")
            out.write("".join(member + "\n" for member in members))

    with open(args.report, "w") as out:
        out.write(f"register group {register_group} at ({flop_place[0]:.1f}, {flop_place[1]:.1f}), "
                  f"{distance(flop_place, issue_anchor):.1f} um from {trig_user[0]}\n")
        out.write(f"register {flop} holds u_regs.cfg_trigger_repeat\n")
        out.write(f"logic group {logic_group} at ({logic_place[0]:.1f}, {logic_place[1]:.1f})\n")
        out.write(f"write {write}, wdata {wdata}, reset {reset}\n")
        out.write(f"read select {select_high} and {select_low}, read value {read_d} into {read_target[0]}/{read_target[1]}\n")
        if trig_mux is not None:
            out.write(f"issue_trig's gate {trig_user[0]}: {trig_mux[1]} or, with the bit set, {trig_mux[0]}, by {spare['mux']}\n")
        else:
            out.write(f"issue_trig{'_n' if trig_polarity else ''} {trig_net} into {trig_user[0]}/{trig_user[1]}\n")
        out.write(f"scan chain {chain[0][1]}: {before} -> {flop} -> {after}, enable {scan_enable}\n")
        used = sorted({inst for inst, _, _ in edits if inst.startswith("spare_")})
        out.write(f"spares used {len(used)}: {' '.join(used)}\n")
        out.write(f"nets rewired {len(touched | new_nets)}: {' '.join(sorted(touched | new_nets))}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
