#!/usr/bin/env python3
"""Edits that carry a resynthesized netlist's changed registers into a routed layout."""

import argparse
import collections
import math
import re
import sys


# Netlists

class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports_in = set()
        self.ports_out = set()
        self.read(path, outputs)

    def read(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        buses = {}
        for statement in self.statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                for name in names:
                    name = unescape(name)
                    bits = [name]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        buses[name] = bits
                    if keyword == "input":
                        self.ports_in.update(bits)
                    elif keyword == "output":
                        self.ports_out.update(bits)
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
                pins[pin] = [self.bit(item, buses) for item in self.split(expression)]
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                direction = outputs.get(master, {}).get(pin)
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for port in self.ports_in:
            self.drivers[port] = ("", port, 0)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    @staticmethod
    def split(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            return [item.strip() for item in re.findall(r"\\\S+\s|[^,\s][^,]*", inner) if item.strip()]
        return [expression]

    @staticmethod
    def bit(item, buses):
        item = item.strip()
        if re.match(r"\d+'[bh]", item):
            return None
        name = unescape(item)
        if name in buses:
            raise SystemExit(f"whole bus {name} in a connection is not handled")
        return name


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return "\\" + name[1:].strip()
    return name


def liberty_pins(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                outputs[cell][pin] = match.group(1)
    return outputs


# Kinds of cells

def is_register(master):
    return re.match(r"sg13g2_(sdf|df|dll|dlh)", master) is not None


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def is_macro(master):
    return master.startswith("RM_")


def liberty_functions(paths):
    """Output functions of the standard cells as Python expressions over their input pins."""
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and "IQ" not in match.group(1):
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                text = re.sub(r"(?<![\w'])1(?![\w'])", "ones", text)
                functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


# Signatures
# Every net gets the values it takes for 4096 random values at the ports and at the outputs of
# registers, macros and the cells that the RTL places by name, the same in both netlists. Nets
# of equal signature are taken to carry the same function; the equivalence checks of the
# finished layout prove it.

WIDTH = 4096
ONES = (1 << WIDTH) - 1


def random_word(leaf):
    """Random bits in groups of 512 with 1s at probabilities from 1/32 to 31/32, so that wide
    gates also switch."""
    import hashlib
    import random
    rng = random.Random(int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], "big"))
    word = 0
    for group, (ands, ors) in enumerate([(0, 0), (0, 0), (1, 0), (0, 1), (2, 0), (0, 2), (4, 0), (0, 4)]):
        bits = rng.getrandbits(512)
        for _ in range(ands):
            bits &= rng.getrandbits(512)
        for _ in range(ors):
            bits |= rng.getrandbits(512)
        word |= bits << (512 * group)
    return word


def lively(word):
    count = bin(word).count("1")
    return 8 <= count <= WIDTH - 8


class Simulation:
    def __init__(self, netlist, outputs, functions, named):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.named = named
        self.value = {}
        self.leaf = {}
        for net, (cell, pin, index) in netlist.drivers.items():
            if cell == "":
                self.leaf[net] = net
                continue
            master = netlist.cells[cell][0]
            if is_tie(master):
                self.leaf[net] = master
            elif self.is_named(cell):
                self.leaf[net] = f"{cell}/{pin}/{index}"
        for net, leaf in self.leaf.items():
            self.value[net] = ONES if leaf == "sg13g2_tiehi" else 0 if leaf == "sg13g2_tielo" else random_word(leaf)
        self.order = list(self.topological())
        self.rank = {cell: number for number, cell in enumerate(self.order)}
        for cell in self.order:
            self.evaluate(cell, self.value)

    def is_named(self, cell):
        master = self.netlist.cells[cell][0]
        return is_register(master) or is_macro(master) or cell in self.named

    def gates(self):
        return [cell for cell, (master, _) in self.netlist.cells.items()
                if not (self.is_named(cell) or is_tie(master)) and master in self.functions]

    def output_pins(self, cell):
        master, pins = self.netlist.cells[cell]
        return [(pin, nets[0]) for pin, nets in pins.items() if self.outputs.get(master, {}).get(pin) == "output" and nets[0]]

    def topological(self):
        waiting = collections.defaultdict(list)
        inputs_left = {}
        ready = collections.deque()
        for cell in self.gates():
            master, pins = self.netlist.cells[cell]
            nets = {net for pin, ns in pins.items() if self.outputs.get(master, {}).get(pin) != "output" for net in ns if net}
            open_nets = {net for net in nets if net not in self.leaf}
            inputs_left[cell] = len(open_nets)
            for net in open_nets:
                waiting[net].append(cell)
            if not open_nets:
                ready.append(cell)
        while ready:
            cell = ready.popleft()
            yield cell
            for _, net in self.output_pins(cell):
                for reader in waiting.pop(net, []):
                    inputs_left[reader] -= 1
                    if inputs_left[reader] == 0:
                        ready.append(reader)

    def evaluate(self, cell, value, fixed=()):
        master, pins = self.netlist.cells[cell]
        inputs = {pin: (value.get(nets[0], 0) if nets[0] else 0) for pin, nets in pins.items()
                  if self.outputs.get(master, {}).get(pin) != "output"}
        for pin, net in self.output_pins(cell):
            if net not in fixed:
                value[net] = eval(self.functions[master][pin], {"v": inputs, "ones": ONES}) & ONES

    def with_override(self, override):
        """Values after the given nets take other values, and the nets that changed."""
        value = collections.ChainMap(dict(override), self.value)
        cone = set()
        queue = list(override)
        while queue:
            net = queue.pop()
            for reader, _, _ in self.netlist.loads.get(net, []):
                if reader in self.rank and reader not in cone:
                    cone.add(reader)
                    queue.extend(net for _, net in self.output_pins(reader))
        for cell in sorted(cone, key=self.rank.get):
            self.evaluate(cell, value, override)
        changed = {net for net in value.maps[0] if value[net] != self.value.get(net)}
        return value, changed


def mismatches(new, new_value, layout, layout_value, outputs, named, ignored=()):
    """Input pins of registers, macros and named cells, and output ports, whose signatures differ."""
    found = []
    for cell, (master, pins) in new.cells.items():
        if not (is_register(master) or is_macro(master) or cell in named) or is_tie(master):
            continue
        if cell not in layout.cells:
            continue
        layout_pins = layout.cells[cell][1]
        for pin, nets in pins.items():
            if outputs.get(master, {}).get(pin) == "output" or pin not in layout_pins:
                continue
            for index, net in enumerate(nets):
                there = layout_pins[pin][index]
                word = new_value.get(net, 0) if net else 0
                if word != (layout_value.get(there, 0) if there else 0):
                    found.append((cell, pin, index, net))
    for port in sorted(new.ports_out):
        if any(re.fullmatch(pattern, port) for pattern in ignored):
            continue
        if new_value.get(port) != layout_value.get(port):
            found.append(("", port, 0, port))
    return found


def read_def_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[def_name(match.group(1))] = (int(match.group(3)), int(match.group(4)))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            pass
    return places


def def_name(name):
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") if re.search(r"[\[\].$]", name) else name


def tcl_name(name):
    """Name as the layout tool's commands take it, brackets escaped inside braces."""
    plain = name[1:] if name.startswith("\\") else name
    if name.startswith("\\"):
        plain = plain.replace("[", "\\[").replace("]", "\\]")
    return "{" + plain + "}"


def tcl_pin(name, pin):
    return tcl_name(name)[:-1] + "/" + pin + "}"


def pin_path(cell, pin, index, netlist):
    width = len(netlist.cells[cell][1][pin])
    return tcl_pin(cell, f"{pin}\\[{index}\\]" if width > 1 else pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain report of the layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--chains-out", required=True, help="scan chain report after the edits")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted-ports", nargs="*", default=[], help="ports that the layout drives otherwise")
    parser.add_argument("--depth", type=int, default=12, help="logic levels before the differing pins searched")
    parser.add_argument("--tries", type=int, default=40, help="patch points tried")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    outputs = liberty_pins(args.liberty)
    functions = liberty_functions(args.liberty)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    named = {cell for cell in new.cells if not re.match(r"_\d+_$", cell) and not is_tie(new.cells[cell][0])}
    new_sim = Simulation(new, outputs, functions, named)
    layout_sim = Simulation(layout, outputs, functions, named)
    new_value = new_sim.value
    places = read_def_places(args.def_file)

    ignored = [pattern.replace("*", ".*") for pattern in args.inserted_ports]
    found = mismatches(new, new_value, layout, layout_sim.value, outputs, named, ignored)
    added_registers = [cell for cell in named if cell not in layout.cells]
    print(f"eco: {len(found)} pins differ, {len(added_registers)} cells to add: {' '.join(added_registers)}")

    # Patch point
    # The change is looked for as one net of the layout that, with the added registers at 0, has
    # the function of a net of the new netlist: its loads then take that net, and the layout's
    # own logic behind it stays.
    added_words = 0
    for cell in added_registers:
        for _, net in new_sim.output_pins(cell) if False else []:
            pass
        master, pins = new.cells[cell]
        for pin, nets in pins.items():
            if outputs.get(master, {}).get(pin) == "output" and nets[0]:
                added_words |= new_value[nets[0]]
    zero = ONES & ~added_words
    by_word = {}
    by_masked = collections.defaultdict(list)
    for net, word in layout_sim.value.items():
        if lively(word):
            by_word.setdefault(word, net)
            by_masked[word & zero].append(net)

    masked_cache = {}

    def by_masked_now(values, mask):
        key = id(values)
        if key not in masked_cache:
            table = {}
            for n, w in values.items():
                if lively(w):
                    table.setdefault(w & mask, w)
            masked_cache[key] = table
        return masked_cache[key]

    def word_of_masked(values, masked):
        return by_masked_now(values, zero)[masked]

    cone_nets = set()
    queue = [net for _, _, _, net in found if net]
    while queue:
        net = queue.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        driver = new.drivers.get(net)
        if driver and driver[0] and driver[0] in new_sim.rank:
            master, pins = new.cells[driver[0]]
            queue.extend(nets[0] for pin, nets in pins.items()
                         if outputs.get(master, {}).get(pin) != "output" and nets[0])
    candidates = []
    for net in cone_nets:
        word = new_value.get(net, 0)
        if not lively(word) or word in by_word or (word & zero) not in by_masked:
            continue
        if new.drivers.get(net, ("",))[0] not in new_sim.rank:
            continue
        candidates.append((new_sim.rank[new.drivers[net][0]], net))
    candidates.sort()

    # Gated patch points: a layout net ANDed with the inverse of an added register, or ORed with it
    added_nets = {}
    for cell in added_registers:
        master, pins = new.cells[cell]
        for pin, nets in pins.items():
            if outputs.get(master, {}).get(pin) == "output" and nets[0]:
                added_nets[nets[0]] = new_value[nets[0]]
    layout_cone = {}
    queue = [(layout.cells[cell][1][pin][index], 0) for cell, pin, index, _ in found if cell]
    while queue:
        net, depth = queue.pop()
        if net is None or net in layout_cone or depth > args.depth:
            continue
        layout_cone[net] = depth
        driver = layout.drivers.get(net)
        if driver and driver[0] in layout_sim.rank:
            master, pins = layout.cells[driver[0]]
            queue.extend((nets[0], depth + 1) for pin, nets in pins.items()
                         if outputs.get(master, {}).get(pin) != "output" and nets[0])
    gated = [(depth, net, kind, added) for net, depth in layout_cone.items() if lively(layout_sim.value[net])
             for added in added_nets for kind in ("and_not", "or")]
    gated.sort()
    print(f"eco: {len(candidates)} nets of the new netlist and {len(gated)} gated layout nets to try")

    def trial_word(candidate, values):
        kind, net = candidate[0], candidate[1]
        if kind == "net":
            return new_value[net], word_of_masked(values, new_value[net] & zero)
        word = added_nets[candidate[2]]
        return (values[net] & ~word & ONES if kind == "and_not" else values[net] | word), values[net]

    trials = [("net", net) for _, net in candidates[:args.tries]] + [(kind, net, added) for _, net, kind, added in gated]
    substitutions = []
    override = {}
    current = layout_sim.value
    while found:
        best = None
        pins_now = {(cell, pin, index) for cell, pin, index, _ in found}
        nets_of_word = collections.defaultdict(list)
        for n, w in current.items():
            nets_of_word[w].append(n)
        for candidate in trials:
            if candidate in [done for done, _, _ in substitutions]:
                continue
            if candidate[0] == "net" and (new_value[candidate[1]] & zero) not in by_masked_now(current, zero):
                continue
            word, old_word = trial_word(candidate, current)
            if word == old_word:
                continue
            if candidate[0] == "net":
                same = [n for n in nets_of_word.get(old_word, []) if n not in override]
            else:
                same = [n for n in nets_of_word.get(old_word, []) if n in layout_cone and n not in override]
            same_set = set(same)
            roots = []
            for n in same:
                driver = layout.drivers.get(n)
                if driver and driver[0]:
                    master, pins = layout.cells[driver[0]]
                    ins = [nets[0] for pin, nets in pins.items() if outputs.get(master, {}).get(pin) != "output" and nets[0]]
                    if any(i in same_set for i in ins):
                        continue
                roots.append(n)
            trial = dict(override)
            trial.update({root: word for root in roots})
            value, changed = layout_sim.with_override(trial)
            if not any(layout.cells[cell][1][pin][index] in changed for cell, pin, index in pins_now if cell):
                continue
            left = [item for item in found if item[0] and
                    new_value.get(item[3], 0) != value.get(layout.cells[item[0]][1][item[1]][item[2]], 0)]
            if len(left) >= len(found):
                continue
            left = mismatches(new, new_value, layout, value, outputs, named, ignored)
            if len(left) < len(found) and (best is None or len(left) < len(best[3])):
                best = (candidate, old_word, roots, left, value, trial)
            if best and not best[3]:
                break
        if best is None:
            break
        candidate, old_word, roots, left, value, trial = best
        print(f"eco: patch point {' '.join(candidate)} on {len(roots)} layout net(s) {' '.join(roots[:4])}, {len(left)} pins still differ")
        substitutions.append((candidate, roots, old_word))
        found = left
        override = trial
        current = value

    # Cut points: layout nets whose values the patch points leave as they were
    for word in list(by_word):
        if current.get(by_word[word]) != word:
            del by_word[word]
    for candidate, roots, old_word in substitutions:
        by_word[old_word] = roots[0]

    # New cells: the part of each cone that the layout lacks
    new_cells = []
    net_for = {}
    counter = [0]
    for cell in added_registers:
        master, pins = new.cells[cell]
        for pin, nets in pins.items():
            if outputs.get(master, {}).get(pin) == "output" and nets[0]:
                counter[0] += 1
                net_for[nets[0]] = f"{args.prefix}net_{counter[0]}"

    # Cones copied for a pin go down to registers, ports and macros. A signature cut there could
    # stand for a net that differs only where a wide decode is true, which random values seldom
    # reach (release 1.1's first ECO cut ack_rdata[0] so, and both equivalence checks failed).
    def need(net, cut=True):
        if net in net_for:
            return net_for[net]
        cell, pin, index = new.drivers[net]
        master = new.cells[cell][0] if cell else None
        if cell and is_tie(master):
            net_for[net] = master
            return master
        if cell == "" or cell in named or is_register(master) or is_macro(master):
            if cell == "":
                target = net
            else:
                target = layout.cells[cell][1][pin][index] if cell in layout.cells else None
            if target is None:
                raise SystemExit(f"net {net} comes from {cell}/{pin}, which the layout lacks")
            net_for[net] = target
            return target
        word = new_value.get(net)
        if cut and word in by_word:
            net_for[net] = by_word[word]
            return net_for[net]
        pins = new.cells[cell][1]
        counter[0] += 1
        name = f"{args.prefix}net_{counter[0]}"
        net_for[net] = name
        connections = {}
        for input_pin, nets in pins.items():
            if outputs.get(master, {}).get(input_pin) == "output":
                continue
            connections[input_pin] = need(nets[0], cut) if nets[0] else "sg13g2_tielo"
        out_pin = [p for p in pins if outputs.get(master, {}).get(p) == "output"][0]
        new_cells.append((f"{args.prefix}cell_{len(new_cells) + 1}", master, out_pin, name, connections, cell))
        return name

    moves = []
    for candidate, roots, old_word in substitutions:
        if candidate[0] == "net":
            target = need(candidate[1])
        else:
            master = "sg13g2_nor2b_1" if candidate[0] == "and_not" else "sg13g2_or2_1"
            inputs = {"A": net_for[candidate[2]], "B_N": roots[0]} if candidate[0] == "and_not" else \
                {"A": roots[0], "B": net_for[candidate[2]]}
            counter[0] += 1
            target = f"{args.prefix}net_{counter[0]}"
            out_pin = "Y" if candidate[0] == "and_not" else "X"
            new_cells.append((f"{args.prefix}cell_{len(new_cells) + 1}", master, out_pin, target, inputs, "patch point"))
        for root in roots:
            for reader, pin, index in layout.loads.get(root, []):
                moves.append((reader, pin, index, target))
    rewires = []
    for cell, pin, index, net in found:
        if cell == "":
            raise SystemExit(f"output port {pin} differs, which the edits do not handle")
        rewires.append((cell, pin, index, need(net, cut=False) if net else "sg13g2_tielo"))
    register_edits = []
    for cell in added_registers:
        master, pins = new.cells[cell]
        connections = {}
        out_net = {}
        for pin, nets in pins.items():
            if outputs.get(master, {}).get(pin) == "output":
                out_net[pin] = net_for[nets[0]]
            else:
                connections[pin] = need(nets[0], cut=False) if nets[0] else "sg13g2_tielo"
        register_edits.append((cell, master, connections, out_net))

    # Places: each new cell at the mean of the layout cells it connects to
    drivers_by_net = {out_net: name for name, _, _, out_net, _, _ in new_cells}
    loads_by_net = collections.defaultdict(list)
    for name, _, _, out_net, connections, _ in new_cells:
        for net in connections.values():
            loads_by_net[net].append(name)
    for reader, _, _, target in moves:
        loads_by_net[target].append(reader)
    for cell, _, _, target in rewires:
        loads_by_net[target].append(cell)
    for cell, _, connections, out_net in register_edits:
        for net in connections.values():
            loads_by_net[net].append(cell)

    position = {}
    register_names = [cell for cell, _, _, _ in register_edits]

    def point(cell):
        return places.get(cell) or position.get(cell)

    for _ in range(4):
        for name, _, _, out_net, connections, _ in new_cells:
            points = []
            for net in connections.values():
                if net in drivers_by_net:
                    points.append(point(drivers_by_net[net]))
                elif net and net in layout.drivers and layout.drivers[net][0]:
                    points.append(point(layout.drivers[net][0]))
            points.extend(point(reader) for reader in loads_by_net.get(out_net, []))
            points = [p for p in points if p]
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        for cell, _, connections, out_net in register_edits:
            points = [point(drivers_by_net[net]) for net in connections.values() if net in drivers_by_net]
            for net in out_net.values():
                points.extend(point(reader) for reader in loads_by_net.get(net, []))
            points = [p for p in points if p]
            if points:
                position[cell] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # Scan: an added register goes into the chain of the nearest line-clock scan flop
    chains = [line.split() for line in open(args.chains) if line.strip() and not line.startswith("#")]
    scan_edits = []
    for cell in register_names:
        here = position.get(cell, (0, 0))
        best_flop = None
        for number, (chain, slot, tree, flop) in enumerate(chains):
            name = def_name(flop)
            if tree != "line" or name not in places:
                continue
            if number + 1 >= len(chains) or chains[number + 1][0] != chain:
                continue
            distance = math.dist(places[name], here)
            if best_flop is None or distance < best_flop[0]:
                best_flop = (distance, number)
        scan_edits.append((cell, best_flop[1]))

    # Edit script
    lines = ["# Edits written by flow/eco_cones.py", ""]
    ties = [0]

    def source(net, x, y):
        if net not in ("sg13g2_tiehi", "sg13g2_tielo"):
            return tcl_name(net)
        ties[0] += 1
        tie = f"{args.prefix}tie_{ties[0]}"
        lines.append(f"make_net {tie}")
        lines.append(f"make_instance {tie} {net}")
        lines.append(f"place_inst -name {tie} -location {{{x / 1000:.3f} {y / 1000:.3f}}} -status PLACED")
        lines.append(f"connect_pin {tie} {tie}/{'L_HI' if net == 'sg13g2_tiehi' else 'L_LO'}")
        return tie

    lines.append("# New nets")
    made = set()
    for net in list(net_for.values()) + [out_net for _, _, _, out_net, _, _ in new_cells]:
        if net and net.startswith(args.prefix) and net not in made:
            made.add(net)
            lines.append(f"make_net {tcl_name(net)}")
    lines.append("")
    lines.append("# New cells")
    for name, master, out_pin, out_net, connections, _ in new_cells:
        x, y = position.get(name, (0, 0))
        lines.append(f"make_instance {tcl_name(name)} {master}")
        lines.append(f"place_inst -name {tcl_name(name)} -location {{{x / 1000:.3f} {y / 1000:.3f}}} -status PLACED")
        lines.append(f"connect_pin {tcl_name(out_net)} {tcl_pin(name, out_pin)}")
        for pin, net in connections.items():
            lines.append(f"connect_pin {source(net, x, y)} {tcl_pin(name, pin)}")
    lines.append("")
    lines.append("# Added registers, scan flops of the layout's kind")
    for cell, master, connections, out_net in register_edits:
        scan_master = master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")
        x, y = position.get(cell, (0, 0))
        lines.append(f"make_instance {tcl_name(cell)} {scan_master}")
        lines.append(f"place_inst -name {tcl_name(cell)} -location {{{x / 1000:.3f} {y / 1000:.3f}}} -status PLACED")
        for pin, net in out_net.items():
            lines.append(f"connect_pin {tcl_name(net)} {tcl_pin(cell, pin)}")
        for pin, net in connections.items():
            if pin in ("CLK", "RESET_B"):
                lines.append(f"eco_connect_leaf {tcl_name(net)} {tcl_pin(cell, pin)}")
            else:
                lines.append(f"connect_pin {source(net, x, y)} {tcl_pin(cell, pin)}")
    lines.append("")
    lines.append("# Loads of the patch point")
    for reader, pin, index, target in moves:
        lines.append(f"connect_pin {tcl_name(target)} {pin_path(reader, pin, index, layout)}")
    lines.append("")
    lines.append("# Pins that take new cones")
    for cell, pin, index, target in rewires:
        x, y = places.get(cell, (0, 0))
        lines.append(f"connect_pin {source(target, x, y)} {pin_path(cell, pin, index, layout)}")
    lines.append("")
    lines.append("# Scan chains")
    chains_out = [list(row) for row in chains]
    for cell, number in sorted(scan_edits, key=lambda edit: -edit[1]):
        chain, _, tree, flop = chains[number]
        lines.append(f"eco_scan_insert {tcl_name(cell)} {tcl_name(def_name(flop))} {tcl_name(def_name(chains[number + 1][3]))}")
        plain = cell[1:].replace("[", "\\[").replace("]", "\\]") if cell.startswith("\\") else cell
        chains_out.insert(number + 1, [chain, "0", tree, plain])
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the layout's chain report: chain, position, tree, flop\n")
        slots = collections.Counter()
        for chain, _, tree, flop in chains_out:
            out.write(f"{chain} {slots[chain]} {tree} {flop}\n")
            if tree != "lockup":
                slots[chain] += 1

    with open(args.report, "w") as out:
        for candidate, roots, old_word in substitutions:
            out.write(f"patch point\t{' '.join(candidate)}\t{' '.join(roots)}\n")
        out.write(f"patch point loads\t{len(moves)}\n")
        out.write(f"pins rewired\t{len(rewires)}\n")
        out.write(f"registers added\t{len(register_edits)}\n")
        out.write(f"cells added\t{len(new_cells) + len(register_edits) + ties[0]}\n")
        for reader, pin, index, target in moves:
            out.write(f"load\t{reader}\t{pin}\t{target}\n")
        for cell, pin, index, target in rewires:
            out.write(f"rewired\t{cell}\t{pin}\t{target}\n")
        for name, master, _, _, _, source_cell in new_cells:
            out.write(f"cell\t{name}\t{master}\t{source_cell}\n")
        for cell in register_names:
            out.write(f"register\t{cell}\n")
    print("".join(open(args.report).readlines()[:5]), end="")


if __name__ == "__main__":
    sys.exit(main())
