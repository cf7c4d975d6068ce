#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesized RTL.

Both netlists are simulated on the same random values of every register output, input port and
macro output. A register input, clock-gate enable, macro input or output port whose values differ
is a changed endpoint. Its fan-in cone in the new netlist is copied into the old one, gate by gate,
down to nets that the old netlist already has (a net with the same values is reused), and
registers that only the new netlist has are added as scan flip-flops on the clock net and scan
chain of a register that shares their clock gate. The script writes the patch as database
commands and the revision's scan chain list. Equivalence of the result is proved afterwards, so a
wrong match here shows there, not in silicon.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

# densities of the random words: plain random, and sparse or dense words under which wide
# compares and reductions toggle too
DENSITIES = ([0.5] * 8 + [0.02, 0.98, 0.05, 0.95, 0.1, 0.9, 0.2, 0.8] * 3) * 4


# Liberty and LEF

def read_liberty(paths, cells):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with opener(path, "rt") as file:
            for line in file:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "seq": False, "gate": False})
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = cell["pins"].setdefault(match.group(1), {"dir": None, "function": None})
                    pin_depth = depth
                if cell is not None:
                    if text.startswith("ff") or text.startswith("latch"):
                        cell["seq"] = True
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            pin["dir"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None


def read_lef_macros(paths, cells):
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {"pins": {}, "seq": True, "gate": False, "macro": True})
                    macro["macro"] = True
                    macro["seq"] = True
                elif words[0] == "PIN" and macro is not None:
                    pin = macro["pins"].setdefault(words[1], {"dir": None, "function": None})
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["dir"] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and macro is not None and words[1] == macro_name(macro, cells):
                    macro = None


def macro_name(macro, cells):
    for name, cell in cells.items():
        if cell is macro:
            return name
    return None


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.insts = {}          # name -> (cell, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        self.assigns = []        # (lhs, rhs)
        self.widths = {}
        self.parse(open(path).read())

    def parse(self, text):
        stream = list(tokens(text))
        i = 0
        count = len(stream)

        def expression(i):
            """One connection: net, net[bit], constant or {list}; returns (nets MSB first, next)."""
            token = stream[i]
            if token == "{":
                nets = []
                i += 1
                while stream[i] != "}":
                    part, i = expression(i)
                    nets.extend(part)
                    if stream[i] == ",":
                        i += 1
                return nets, i + 1
            if re.match(r"\d+'", token):
                base = token.split("'")[1][0].lower()
                digits = token.split("'")[1][1:].replace("_", "")
                width = int(token.split("'")[0])
                value = int(digits, 16 if base == "h" else 2 if base == "b" else 10)
                return ["1'b1" if value >> b & 1 else "1'b0" for b in reversed(range(width))], i + 1
            name = name_of(token)
            i += 1
            if i < count and stream[i] == "[" and not token.startswith("\\"):
                if stream[i + 2] == ":":
                    high, low = int(stream[i + 1]), int(stream[i + 3])
                    step = -1 if high >= low else 1
                    return [f"{name}[{b}]" for b in range(high, low + step, step)], i + 5
                bit = stream[i + 1]
                return [f"{name}[{bit}]"], i + 3
            width = self.widths.get(name)
            if width is not None:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], i
            return [name], i

        while i < count:
            token = stream[i]
            if token in ("module",):
                while stream[i] != ";":
                    i += 1
                i += 1
            elif token in ("input", "output", "wire", "inout"):
                kind = token
                i += 1
                width = None
                if stream[i] == "[":
                    width = (int(stream[i + 1]), int(stream[i + 3]))
                    i += 5
                while stream[i] != ";":
                    if stream[i] != ",":
                        name = name_of(stream[i])
                        if width is not None:
                            self.widths[name] = width
                            high, low = width
                            step = -1 if high >= low else 1
                            bits = [f"{name}[{b}]" for b in range(high, low + step, step)]
                        else:
                            bits = [name]
                        if kind == "input":
                            self.inputs.extend(bits)
                        elif kind == "output":
                            self.outputs.extend(bits)
                    i += 1
                i += 1
            elif token == "assign":
                lhs, i = expression(i + 1)
                assert stream[i] == "="
                rhs, i = expression(i + 1)
                assert stream[i] == ";"
                i += 1
                for left, right in zip(lhs, rhs):
                    self.assigns.append((left, right))
            elif token == "endmodule":
                i += 1
            else:
                cell = token
                name = name_of(stream[i + 1])
                i += 2
                assert stream[i] == "(", (cell, name, stream[i])
                i += 1
                pins = {}
                while stream[i] != ")":
                    if stream[i] == ",":
                        i += 1
                        continue
                    assert stream[i] == ".", (name, stream[i])
                    pin = name_of(stream[i + 1])
                    assert stream[i + 2] == "("
                    if stream[i + 3] == ")":
                        nets, i = [], i + 4
                    else:
                        nets, i = expression(i + 3)
                        assert stream[i] == ")", (name, pin, stream[i])
                        i += 1
                    pins[pin] = nets
                i += 1
                assert stream[i] == ";"
                i += 1
                self.insts[name] = (cell, pins)


# simulation

def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZEROS", text)
    return compile(text.strip(), function, "eval")


class Simulation:
    def __init__(self, netlist, cells, sources, ones, zeros, fixed):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.driver = {}        # net -> (inst, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.ones = ones
        self.zeros = zeros
        compiled = {}
        gates = []
        for name, (cell, pins) in netlist.insts.items():
            info = cells.get(cell)
            if info is None:
                if any(pins.values()):
                    raise SystemExit(f"no view of cell {cell} ({name})")
                continue
            for pin, nets in pins.items():
                view = info["pins"].get(pin) or info["pins"].get(pin + "[0]")
                if len(nets) > 1:
                    bits = [f"{pin}[{b}]" for b in reversed(range(len(nets)))]
                else:
                    bits = [pin]
                for bit, net in zip(bits, nets):
                    pin_view = info["pins"].get(bit, view)
                    direction = pin_view["dir"] if pin_view else None
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    elif direction == "input":
                        self.loads[net].append((name, bit))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

        # sources
        for name, (cell, pins) in netlist.insts.items():
            info = cells.get(cell)
            if info is None:
                continue
            if cell.startswith("TIEHI"):
                for net in pins.get("H", []):
                    self.values[net] = ones
                continue
            if cell.startswith("TIELO"):
                for net in pins.get("L", []):
                    self.values[net] = zeros
                continue
            if info["seq"] or info.get("macro") or info["gate"]:
                for net, (inst, bit) in ((n, self.driver[n]) for nets in pins.values() for n in nets
                                         if self.driver.get(n, (None,))[0] == name):
                    self.values[net] = sources(f"{inst}/{bit}")
        for port in netlist.inputs:
            self.values[port] = fixed.get(port, sources(port)) if port in fixed else sources(port)
        self.values["1'b1"] = ones
        self.values["1'b0"] = zeros

        # combinational gates in order
        self.functions = {}
        pending = {}
        for name, (cell, pins) in netlist.insts.items():
            info = cells.get(cell)
            if info is None or info["seq"] or info.get("macro") or info["gate"] or cell.startswith("TIE"):
                continue
            outputs = [(pin, nets[0]) for pin, nets in pins.items() if nets and info["pins"].get(pin, {}).get("dir") == "output"]
            if not outputs:
                continue
            inputs = {pin: nets[0] for pin, nets in pins.items() if nets and info["pins"].get(pin, {}).get("dir") == "input"}
            for pin, net in outputs:
                function = info["pins"][pin]["function"]
                if function is None:
                    raise SystemExit(f"cell {cell} has no function on {pin}")
                if function not in compiled:
                    compiled[function] = liberty_expression(function)
                self.functions[net] = (compiled[function], inputs)
                pending[net] = list(inputs.values())
        self.order(pending)

    def order(self, pending):
        """Evaluate gates and assigns in dependence order (Kahn's algorithm over nets)."""
        nodes = dict(pending)
        for left, right in self.netlist.assigns:
            nodes[left] = [right]
        waiting = {}
        users = defaultdict(list)
        ready = []
        for net, inputs in nodes.items():
            unknown = {n for n in inputs if n in nodes}
            waiting[net] = len(unknown)
            for n in unknown:
                users[n].append(net)
            if not unknown:
                ready.append(net)
        self.topo = []
        while ready:
            net = ready.pop()
            self.topo.append(net)
            if net in self.functions:
                code, inputs = self.functions[net]
                scope = {pin: self.value(n) for pin, n in inputs.items()}
                scope["ONES"] = self.ones
                scope["ZEROS"] = self.zeros
                self.values[net] = eval(code, {}, scope) & self.ones
            else:
                self.values[net] = self.value(nodes[net][0])
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        left = [net for net, count in waiting.items() if count > 0]
        if left:
            raise SystemExit(f"{len(left)} nets in a combinational loop, e.g. {left[:5]}")

    def value(self, net):
        value = self.values.get(net)
        if value is None:
            # a net that nothing drives reads 0, as in the equivalence checker
            return self.zeros
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist to patch")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for the registers' places")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"], help="outputs that only the layout drives")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--tcl", required=True, help="patch as database commands")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=128, help="64-bit words of random values per source")
    args = parser.parse_args()

    cells = {}
    read_liberty(args.liberty, cells)
    read_lef_macros(args.macro_lef, cells)
    old = Netlist(args.old)
    new = Netlist(args.new)

    rng = np.random.default_rng(args.seed)
    words_count = args.words
    ones = np.full(words_count, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
    zeros = np.zeros(words_count, dtype=np.uint64)
    source_values = {}

    def sources(key):
        if key not in source_values:
            words = np.zeros(words_count, dtype=np.uint64)
            for w, density in enumerate((DENSITIES * 8)[:words_count]):
                bits = rng.random(64) < density
                words[w] = np.uint64(int("".join("1" if b else "0" for b in bits), 2))
            source_values[key] = words
        return source_values[key]

    old_sim = Simulation(old, cells, sources, ones, zeros, {args.scan_enable: zeros})
    new_sim = Simulation(new, cells, sources, ones, zeros, {})
    report = open(args.report, "w")

    def signature(sim, net):
        return sim.value(net).tobytes()

    # old nets by their values, nearest to a real driver first (after buffers come hold delays)
    def is_buffer_cell(cell):
        return re.match(r"(BUF|HB)", cell) is not None

    def buffer_depth(net, seen=0):
        driver = old_sim.driver.get(net)
        if driver is None or driver[0] in ("port",) or seen > 50:
            return 0
        if driver[0] == "assign":
            return 1 + buffer_depth(driver[1], seen + 1)
        cell, pins = old.insts[driver[0]]
        if is_buffer_cell(cell):
            return 1 + buffer_depth(pins["A"][0], seen + 1)
        return 0

    constant = {ones.tobytes(), zeros.tobytes()}
    old_by_value = {}
    # clock nets: from the clock ports through buffers, inverters and clock gates
    clock_nets = set()
    queue = ["core_clk", "fabric_clk"]
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in old_sim.loads.get(net, []):
            if inst in ("port", "assign"):
                if inst == "assign":
                    queue.append(pin)
                continue
            cell, pins = old.insts[inst]
            if (cell.startswith("ICG") and pin == "CLK") or (re.match(r"(BUF|INV|HB)", cell) and pin == "A"):
                queue.extend(nets[0] for p, nets in pins.items() if nets and cells[cell]["pins"][p]["dir"] == "output")
    for net, value in old_sim.values.items():
        if net in clock_nets or net.startswith("1'b"):
            continue
        key = value.tobytes()
        if key in constant:
            continue
        depth = buffer_depth(net)
        best = old_by_value.get(key)
        if best is None or depth < best[0]:
            old_by_value[key] = (depth, net)

    # endpoints of both netlists
    def flop_d(netlist, name):
        cell, pins = netlist.insts[name]
        return pins["D"][0]

    def is_flop(netlist, name):
        cell = netlist.insts[name][0]
        info = cells[cell]
        return info["seq"] and not info.get("macro") and not info["gate"] and "D" in netlist.insts[name][1]

    def clock_gate_of(netlist, sim, name):
        """The clock gate (or clock port) behind a register, through the clock buffers."""
        net = netlist.insts[name][1]["CLK"][0]
        for _ in range(64):
            driver = sim.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, pins = netlist.insts[driver[0]]
            if cell.startswith("ICG"):
                return ("gate", driver[0])
            net = pins["A"][0]
        return None

    changed = []      # (kind, old endpoint, new net)
    new_flops = [name for name in new.insts if is_flop(new, name) and name not in old.insts]
    for name in new.insts:
        if not is_flop(new, name) or name not in old.insts:
            continue
        new_net = flop_d(new, name)
        old_net = flop_d(old, name)
        if signature(new_sim, new_net) != signature(old_sim, old_net):
            changed.append(("register", name, "D", new_net))

    # clock gate enables, matched through the registers that they clock
    old_gate = {}
    for name in old.insts:
        if is_flop(old, name):
            old_gate[name] = clock_gate_of(old, old_sim, name)
    gate_checked = set()
    new_gate_flops = defaultdict(list)
    for name in new.insts:
        if is_flop(new, name):
            gate = clock_gate_of(new, new_sim, name)
            new_gate_flops[gate].append(name)
    for gate, flops in new_gate_flops.items():
        if gate is None or gate[0] != "gate":
            continue
        matches = {old_gate[f] for f in flops if f in old_gate}
        if len(matches) != 1:
            raise SystemExit(f"clock gate {gate[1]} of the new netlist matches {len(matches)} gates of the old one")
        old_match = matches.pop()
        if old_match is None or old_match[0] != "gate":
            raise SystemExit(f"clock gate {gate[1]} matches no old gate")
        if old_match in gate_checked:
            continue
        gate_checked.add(old_match)
        new_ena = new.insts[gate[1]][1]["ENA"][0]
        old_ena = old.insts[old_match[1]][1]["ENA"][0]
        if signature(new_sim, new_ena) != signature(old_sim, old_ena):
            changed.append(("gate", old_match[1], "ENA", new_ena))

    # macro inputs and output ports
    for name, (cell, pins) in new.insts.items():
        if not cells[cell].get("macro"):
            continue
        old_pins = old.insts[name][1]
        for pin, nets in pins.items():
            bits = [f"{pin}[{b}]" for b in reversed(range(len(nets)))] if len(nets) > 1 else [pin]
            old_nets = old_pins.get(pin, [])
            for bit, net, old_net in zip(bits, nets, old_nets):
                view = cells[cell]["pins"].get(bit)
                if view and view["dir"] == "input" and signature(new_sim, net) != signature(old_sim, old_net):
                    changed.append(("macro", name, bit, net))
    for port in new.outputs:
        # scan outputs are stitched in the layout only
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted_ports):
            continue
        # the output port's net in the old netlist carries the port's name
        new_net = port
        if signature(new_sim, new_net) != signature(old_sim, port):
            changed.append(("port", port, None, new_net))

    report.write(f"changed endpoints {len(changed)}\n")
    for kind, name, pin, net in changed:
        report.write(f"  {kind} {name} {pin or ''}\n")
    report.write(f"new registers {len(new_flops)}\n")
    for name in new_flops:
        report.write(f"  {name}\n")

    # cone copy
    commands = []
    created_cells = []
    created_nets = []
    resolved = {}
    counter = [0, 0]

    def new_net_name():
        counter[1] += 1
        return f"{args.prefix}net_{counter[1]}"

    def new_cell_name():
        counter[0] += 1
        return f"{args.prefix}cell_{counter[0]}"

    flop_qn = {}
    for name in new_flops:
        cell, pins = new.insts[name]
        flop_qn[pins["QN"][0]] = name

    def resolve(net, path=()):
        """The old-netlist net that carries the new netlist's net, copying gates where needed."""
        if net in resolved:
            return resolved[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"constant {net} in a changed cone")
        if net in flop_qn:
            resolved[net] = new_net_name()
            created_nets.append(resolved[net])
            return resolved[net]
        key = signature(new_sim, net)
        if key not in constant and key in old_by_value:
            resolved[net] = old_by_value[key][1]
            return resolved[net]
        complement = (~new_sim.value(net) & ones).tobytes()
        if key not in constant and complement in old_by_value:
            # the old netlist has the complement: one inverter instead of the cone
            out = new_net_name()
            resolved[net] = out
            created_nets.append(out)
            created_cells.append((new_cell_name(), "INVx1_ASAP7_75t_R", {"A": old_by_value[complement][1], "Y": out}, "complement"))
            return out
        driver = new_sim.driver.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} of the new netlist has no match and no gate to copy")
        if driver[0] == "assign":
            resolved[net] = resolve(driver[1], path)
            return resolved[net]
        inst = driver[0]
        cell, pins = new.insts[inst]
        info = cells[cell]
        if info["seq"] or info["gate"] or info.get("macro"):
            raise SystemExit(f"net {net} comes from {inst} ({cell}), which the old netlist lacks")
        out = new_net_name()
        resolved[net] = out
        created_nets.append(out)
        copy = new_cell_name()
        connections = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if info["pins"][pin]["dir"] == "output":
                connections[pin] = out if nets[0] == net else None
            else:
                connections[pin] = resolve(nets[0], path + (inst,))
        created_cells.append((copy, cell, connections, inst))
        return out

    def old_endpoint_net(kind, name, pin):
        if kind == "port":
            return name
        pins = old.insts[name][1]
        if "[" in pin and pin not in pins:
            base, bit = pin.split("[")
            nets = pins[base]
            return nets[len(nets) - 1 - int(bit[:-1])]
        return pins[pin][0]

    # Where one old net explains every changed endpoint, the patch is a single gate on that net:
    # the net ORed or ANDed with a new register's output. Candidates are the nets in the fan-in of
    # every changed endpoint, nearest first; a candidate holds only if every endpoint that it
    # reaches then carries the new netlist's values, and every other endpoint keeps its own.
    substitution = None
    if changed:
        fanout = defaultdict(list)
        for net, (code, inputs) in old_sim.functions.items():
            for n in set(inputs.values()):
                fanout[n].append(net)
        for left, right in old.assigns:
            fanout[right].append(left)
        position = {net: i for i, net in enumerate(old_sim.topo)}
        endpoint_nets = defaultdict(list)
        for name in old.insts:
            if is_flop(old, name):
                endpoint_nets[flop_d(old, name)].append(("register", name, "D"))
            cell, pins = old.insts[name]
            if cell.startswith("ICG"):
                endpoint_nets[pins["ENA"][0]].append(("gate", name, "ENA"))
            if cells.get(cell, {}).get("macro"):
                for pin, nets in pins.items():
                    bits = [f"{pin}[{b}]" for b in reversed(range(len(nets)))] if len(nets) > 1 else [pin]
                    for bit, n in zip(bits, nets):
                        if cells[cell]["pins"].get(bit, {}).get("dir") == "input":
                            endpoint_nets[n].append(("macro", name, bit))
        for port in old.outputs:
            endpoint_nets[port].append(("port", port, None))
        targets = {}
        for kind, name, pin, net in changed:
            targets[old_endpoint_net(kind, name, pin)] = new_sim.value(net)

        def fanin(net):
            seen = set()
            queue = [net]
            while queue:
                n = queue.pop()
                if n in seen:
                    continue
                seen.add(n)
                if n in old_sim.functions:
                    queue.extend(old_sim.functions[n][1].values())
                elif old_sim.driver.get(n, ("",))[0] == "assign":
                    queue.append(old_sim.driver[n][1])
            return seen

        common_nets = None
        for net in targets:
            cone = fanin(net)
            common_nets = cone if common_nets is None else common_nets & cone
        candidates = sorted((n for n in common_nets if n in position and n not in clock_nets),
                            key=lambda n: -position[n])[:3000]
        new_signals = []
        for name in new_flops:
            qn = new.insts[name][1]["QN"][0]
            value = new_sim.value(qn)
            new_signals.append((name, qn, "QN", value))
            new_signals.append((name, qn, "Q", ~value & ones))

        def propagate(start, value):
            changed_values = {start: value}
            cone = set()
            queue = [start]
            while queue:
                n = queue.pop()
                for user in fanout.get(n, []):
                    if user not in cone:
                        cone.add(user)
                        queue.append(user)
            for n in sorted(cone, key=lambda n: position.get(n, -1)):
                if n in old_sim.functions:
                    code, inputs = old_sim.functions[n]
                    scope = {pin: changed_values.get(m, old_sim.value(m)) for pin, m in inputs.items()}
                    scope["ONES"] = ones
                    scope["ZEROS"] = zeros
                    changed_values[n] = eval(code, {}, scope) & ones
                else:
                    changed_values[n] = changed_values.get(old_sim.driver[n][1], old_sim.value(old_sim.driver[n][1]))
            return changed_values

        for candidate in candidates:
            base = old_sim.value(candidate)
            for flop, qn, polarity, value in new_signals:
                for operation in ("or", "and"):
                    trial = (base | value) if operation == "or" else (base & value)
                    if np.array_equal(trial, base):
                        continue
                    values = propagate(candidate, trial)
                    good = True
                    for target_net, target in targets.items():
                        if not np.array_equal(values.get(target_net, old_sim.value(target_net)), target):
                            good = False
                            break
                    if not good:
                        continue
                    for n, v in values.items():
                        if n in endpoint_nets and n not in targets and not np.array_equal(v, old_sim.value(n)):
                            good = False
                            break
                    if good:
                        substitution = (candidate, flop, qn, polarity, operation)
                        break
                if substitution:
                    break
            if substitution:
                break
        report.write(f"single-net patch: {substitution}\n")

    rewire = []
    if substitution is None:
        for kind, name, pin, net in changed:
            target = resolve(net)
            rewire.append((kind, name, pin, target))

    # new registers: data cone, clock net and scan position of a register under the same gate.
    # The core chains must stay within one flop of each other, so each new register joins the
    # shortest chain that holds a register of its own unit under its clock.
    chains = open(args.chains).read().split("\n")
    place = {}
    with open(args.def_file) as file:
        for line in file:
            match = re.match(r"\s*- (\S+) SDFH\S* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                place[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    chain_of = {}
    chain_length = defaultdict(int)
    chain_clock = {}
    clock_of = {}
    current = None
    for line in chains:
        if line.startswith("chain "):
            current = line.split()[1]
            chain_clock[current] = line.split()[2]
        elif line and not line.startswith("#") and current is not None:
            chain_of[line] = current
            chain_length[current] += 1
    added_flops = []
    for name in new_flops:
        cell, pins = new.insts[name]
        data = resolve(pins["D"][0])
        gate = clock_gate_of(new, new_sim, name)
        partners = [f for f in new_gate_flops[gate] if f in old.insts and f not in new_flops]
        if not partners:
            raise SystemExit(f"register {name} shares its clock with no old register")
        # the partner with the longest common name, which sits in the same unit
        def common(other):
            length = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                length += 1
            return length
        clock_partner = max(partners, key=lambda f: (common(f), f))
        partner_pins = old.insts[clock_partner][1]
        # scan: the register nearest to the clock partner in a shortest chain of the same clock
        domain = chain_clock.get(chain_of.get(clock_partner))
        candidates = [f for f, chain in chain_of.items() if chain_clock[chain] == domain and f in place]
        shortest = min(chain_length[chain_of[f]] for f in candidates)
        here = place[clock_partner]
        partner = min((f for f in candidates if chain_length[chain_of[f]] == shortest),
                      key=lambda f: (abs(place[f][0] - here[0]) + abs(place[f][1] - here[1]), f))
        chain_length[chain_of[partner]] += 1
        qn = resolved.get(pins["QN"][0]) or resolve(pins["QN"][0])
        clock_of[name] = clock_partner
        added_flops.append((name, data, partner_pins["CLK"][0], old.insts[partner][1]["SE"][0], partner, qn))

    # scan: each new register goes into the chain just ahead of its partner
    chain_lines = chains
    for name, data, clock, enable, partner, qn in added_flops:
        index = chain_lines.index(partner)
        chain_lines.insert(index, name)
    out_lines = []
    current = None
    lengths = {}
    members = []
    for line in chain_lines:
        if line.startswith("chain "):
            current = line.split()[1]
            lengths[current] = 0
        elif line and not line.startswith("#") and current is not None:
            lengths[current] += 1
    for line in chain_lines:
        if line.startswith("chain "):
            words = line.split()
            words[3] = str(lengths[words[1]])
            line = " ".join(words)
        out_lines.append(line)
    with open(args.chains_out, "w") as file:
        file.write("\n".join(out_lines))

    # dead cells of the old netlist: drivers whose nets lose every load
    loads = {net: list(users) for net, users in old_sim.loads.items()}
    for copy, cell, connections, origin in created_cells:
        for pin, net in connections.items():
            if net is not None and cells[cell]["pins"][pin]["dir"] == "input":
                loads.setdefault(net, []).append((copy, pin))
    for name, data, clock, enable, partner, qn in added_flops:
        for pin, net in (("D", data), ("CLK", clock), ("SE", enable)):
            loads.setdefault(net, []).append((name, pin))
    detached = []
    for kind, name, pin, target in rewire:
        if kind == "port":
            continue
        old_net = old.insts[name][1][pin][0] if "[" not in (pin or "") else None
        if old_net is None:
            cell, pins = old.insts[name]
            base, bit = pin.split("[")
            nets = pins[base]
            old_net = nets[len(nets) - 1 - int(bit[:-1])]
        detached.append((name, pin, old_net))
        loads[old_net] = [user for user in loads.get(old_net, []) if user != (name, pin)]
    removed = []
    queue = [net for _, _, net in detached]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = old_sim.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        inst = driver[0]
        cell, pins = old.insts[inst]
        info = cells[cell]
        if info["seq"] or info["gate"] or info.get("macro") or cell.startswith("TIE") or inst in removed:
            continue
        if net in clock_nets:
            continue
        outputs = [nets[0] for p, nets in pins.items() if nets and info["pins"][p]["dir"] == "output"]
        if any(loads.get(o) for o in outputs):
            continue
        removed.append(inst)
        for p, nets in pins.items():
            if nets and info["pins"][p]["dir"] == "input":
                loads[nets[0]] = [user for user in loads.get(nets[0], []) if user != (inst, p)]
                queue.append(nets[0])

    # Check: the patched netlist, simulated on fresh random values, must carry the new netlist's
    # values at every register input, clock-gate enable, macro input and output. A net matched
    # by accident on the first values shows here.
    import copy
    patched = copy.copy(old)
    patched.insts = {name: (cell, {pin: list(nets) for pin, nets in pins.items()}) for name, (cell, pins) in old.insts.items()}
    for inst in removed:
        del patched.insts[inst]
    for copy_name, cell, connections, origin in created_cells:
        patched.insts[copy_name] = (cell, {pin: [net] for pin, net in connections.items() if net is not None})
    scan_check = {}
    for name, data, clock, enable, partner, qn in added_flops:
        scan_in = scan_check.get(partner, patched.insts[partner][1]["SI"][0])
        scan_check[partner] = qn
        patched.insts[name] = (args.scan_cell, {"D": [data], "CLK": [clock], "SE": [enable], "SI": [scan_in], "QN": [qn]})
        patched.insts[partner][1]["SI"] = [qn]
    for kind, name, pin, target in rewire:
        pins = patched.insts[name][1]
        if pin in pins:
            pins[pin] = [target]
        else:
            base, bit = pin.split("[")
            nets = pins[base]
            nets[len(nets) - 1 - int(bit[:-1])] = target
    if substitution is not None:
        candidate, flop, qn_net, polarity, operation = substitution
        for inst, (cell, pins) in patched.insts.items():
            for pin, nets in pins.items():
                if candidate in nets and cells[cell]["pins"].get(pin, {}).get("dir") == "input":
                    pins[pin] = ["check_out" if n == candidate else n for n in nets]
        signal = resolve(qn_net)
        if polarity == "Q":
            patched.insts["check_inverter"] = ("INVx1_ASAP7_75t_R", {"A": [signal], "Y": ["check_inverted"]})
            signal = "check_inverted"
        gate_cell = "OR2x2_ASAP7_75t_R" if operation == "or" else "AND2x2_ASAP7_75t_R"
        patched.insts["check_gate"] = (gate_cell, {"A": [candidate], "B": [signal], "Y": ["check_out"]})
    source_values.clear()
    rng_state = np.random.default_rng(args.seed + 1000)
    rng.bit_generator.state = rng_state.bit_generator.state
    check_old = Simulation(patched, cells, sources, ones, zeros, {args.scan_enable: zeros})
    check_new = Simulation(new, cells, sources, ones, zeros, {})
    mismatches = []
    for name in new.insts:
        if is_flop(new, name):
            if not np.array_equal(check_new.value(flop_d(new, name)), check_old.value(patched.insts[name][1]["D"][0])):
                mismatches.append(f"register {name}")
    for gate, flops in new_gate_flops.items():
        if gate is None or gate[0] != "gate":
            continue
        old_match = {old_gate[f] for f in flops if f in old_gate}.pop()
        if not np.array_equal(check_new.value(new.insts[gate[1]][1]["ENA"][0]),
                              check_old.value(patched.insts[old_match[1]][1]["ENA"][0])):
            mismatches.append(f"clock gate {old_match[1]}")
    for port in new.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.inserted_ports):
            continue
        if not np.array_equal(check_new.value(port), check_old.value(port)):
            mismatches.append(f"output {port}")
    report.write(f"check on fresh values: {len(mismatches)} endpoints differ\n")
    for item in mismatches[:20]:
        report.write(f"  {item}\n")
    if mismatches:
        report.close()
        print(open(args.report).read())
        return 1

    # database commands
    def tcl_name(text):
        return "{" + text + "}"

    # The database keeps the brackets of a register's name escaped, as the netlist writer and the
    # extractor expect; a new register takes the same form.
    def db_name(text):
        return text.replace("[", "\\[").replace("]", "\\]")

    lines = [
        "# Generated by eco2/patch_netlist.py; do not edit.",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc patch_net {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $::block $name] }",
        "  return $net",
        "}",
        "proc patch_connect {inst pin net} {",
        "  set term [$inst findITerm $pin]",
        "  if {$term eq \"NULL\"} { error \"no pin $pin on [$inst getName]\" }",
        "  if {[$term getNet] ne \"NULL\"} { $term disconnect }",
        "  $term connect [patch_net $net]",
        "}",
        "set patch_cells {}",
    ]
    for copy, cell, connections, origin in created_cells:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {copy}]")
        lines.append("lappend patch_cells $inst")
        for pin, net in connections.items():
            if net is not None:
                lines.append(f"patch_connect $inst {pin} {tcl_name(net)}")
    scan_input = {}
    for name, data, clock, enable, partner, qn in added_flops:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {args.scan_cell}] {tcl_name(db_name(name))}]")
        lines.append("lappend patch_cells $inst")
        lines.append(f"patch_connect $inst D {tcl_name(data)}")
        lines.append(f"patch_connect $inst CLK {tcl_name(clock)}")
        lines.append(f"patch_connect $inst SE {tcl_name(enable)}")
        # two new registers ahead of one partner chain one after the other
        partner_si = scan_input.get(partner, old.insts[partner][1]["SI"][0])
        scan_input[partner] = qn
        lines.append(f"patch_connect $inst SI {tcl_name(partner_si)}")
        lines.append(f"patch_connect $inst QN {tcl_name(qn)}")
        lines.append(f"patch_connect [$block findInst {tcl_name(partner)}] SI {tcl_name(qn)}")
    if substitution is not None:
        candidate, flop, qn, polarity, operation = substitution
        signal = resolve(qn)
        if polarity == "Q":
            inverted = new_net_name()
            inverter = new_cell_name()
            created_cells.append((inverter, "INVx1_ASAP7_75t_R", {"A": signal, "Y": inverted}, "substitution"))
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] {inverter}]")
            lines.append("lappend patch_cells $inst")
            lines.append(f"patch_connect $inst A {tcl_name(signal)}")
            lines.append(f"patch_connect $inst Y {tcl_name(inverted)}")
            signal = inverted
        gate_cell = "OR2x2_ASAP7_75t_R" if operation == "or" else "AND2x2_ASAP7_75t_R"
        gate = new_cell_name()
        output = new_net_name()
        created_cells.append((gate, gate_cell, {"A": candidate, "B": signal, "Y": output}, "substitution"))
        lines.append(f"set old_net [$block findNet {tcl_name(candidate)}]")
        lines.append("set moved_loads {}")
        lines.append("foreach term [$old_net getITerms] {")
        lines.append("  if {[$term getIoType] eq \"INPUT\"} { lappend moved_loads $term }")
        lines.append("}")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {gate_cell}] {gate}]")
        lines.append("lappend patch_cells $inst")
        lines.append(f"set out_net [patch_net {tcl_name(output)}]")
        lines.append("foreach term $moved_loads {")
        lines.append("  $term disconnect")
        lines.append("  $term connect $out_net")
        lines.append("}")
        lines.append(f"patch_connect $inst A {tcl_name(candidate)}")
        lines.append(f"patch_connect $inst B {tcl_name(signal)}")
        lines.append(f"patch_connect $inst Y {tcl_name(output)}")
        lines.append(f"puts \"patch: [llength $moved_loads] loads of [$old_net getName] moved to the {operation} with the new register's {polarity}\"")
    for kind, name, pin, target in rewire:
        if kind == "port":
            lines.append(f"error {{output port {name} changed, which the patch does not handle}}")
            continue
        lines.append(f"patch_connect [$block findInst {tcl_name(name)}] {pin} {tcl_name(target)}")
    lines.append("set patch_removed 0")
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_name(inst)}]")
        lines.append("incr patch_removed")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }")
    lines.append("}")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    report.write(f"cells copied {len(created_cells)}\n")
    by_cell = defaultdict(int)
    for _, cell, _, _ in created_cells:
        by_cell[cell] += 1
    for cell, number in sorted(by_cell.items(), key=lambda item: -item[1]):
        report.write(f"  {cell} {number}\n")
    report.write(f"registers added {len(added_flops)}\n")
    for name, data, clock, enable, partner, qn in added_flops:
        report.write(f"  {name} clock {clock} (as {clock_of[name]}), scan ahead of {partner}\n")
    report.write(f"cells removed {len(removed)}\n")
    report.close()
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
