#!/usr/bin/env python3
# ==========================================================================
# plan.py  Netlist patch of the ECO from the resynthesized RTL
# ==========================================================================
"""Gates that the new netlist adds in front of the named registers, cut at
nets of equal value in the routed base, as a Tcl file for the layout ECO."""

import argparse
import gzip
import random
import re
import sys

SEGMENT = 1024
SEGMENTS = 16
WIDTH = SEGMENT * SEGMENTS
MASK = (1 << WIDTH) - 1


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \(([^)]+)\) \{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "state": None}
            for pin in re.finditer(r"\n    pin \(([^)]+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2))
                function = re.search(r'\n      function : "([^"]*)";', pin.group(2))
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
            state = re.search(r"\n    (ff|latch) \((\w+),(\w+)\) \{(.*?)\n    \}", body, re.S)
            if state:
                next_state = re.search(r'next_state : "([^"]*)";', state.group(4))
                cell["state"] = (state.group(1), state.group(2), state.group(3),
                                 next_state.group(1) if next_state else None)
            cells[name] = cell
    return cells


COMPILED = {}


def evaluate(function, values):
    if function not in COMPILED:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
        COMPILED[function] = compile(re.sub(r"\b1\b", "MASK", text), function, "eval")
    return eval(COMPILED[function], {"MASK": MASK}, values) & MASK


# Random words whose bits are set with a probability drawn for each segment
# and each signal, from even down to 1 in 256 either way. Signals that are
# rarely 1 or rarely 0, such as a grant behind many requests, then still
# take both values in some segment.
def random_word(generator):
    word = 0
    for segment in range(SEGMENTS):
        depth = generator.choice([0, 0, 1, 2, 3, 4, 6, 8])
        bits = generator.getrandbits(SEGMENT)
        for _ in range(depth):
            more = generator.getrandbits(SEGMENT)
            bits = bits & more if segment % 2 else bits | more
        word |= bits << (segment * SEGMENT)
    return word


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(";") + 1: text.rfind("endmodule")]
    ports = {}
    for match in re.finditer(r"\b(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for connection in pin.finditer(match.group(3)):
            if connection.group(2).strip():
                pins[connection.group(1)] = split_bits(connection.group(2))
        instances[clean(match.group(2))] = (master, pins)
    return ports, instances


def register_key(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, path, cells, constants):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin_name, bits in pins.items():
                for index, net in enumerate(bits):
                    if cell is None:
                        outputs = pin_name.endswith("_out")
                    else:
                        outputs = pin_name in cell["outputs"]
                    if outputs:
                        self.driver[net] = (name, pin_name, len(bits) - 1 - index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        self.constants = constants
        self.values = {}

    def value(self, net, source):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constants:
                self.values[current] = MASK if self.constants[current] else 0
            elif current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current in self.ports and self.ports[current] == "input":
                self.values[current] = source("port", current)
            elif current not in self.driver:
                self.values[current] = source("undriven", current)
            else:
                name, pin_name, bit = self.driver[current]
                master, pins = self.instances[name]
                cell = self.cells.get(master)
                if cell is None:
                    self.values[current] = source("macro", f"{name}/{pin_name}[{bit}]")
                elif cell["state"] is not None:
                    self.values[current] = self.state_output(name, cell, pin_name, source)
                elif cell["outputs"][pin_name] is None:
                    self.values[current] = source("gate", name)
                else:
                    missing = [pins[input_pin][0] for input_pin in cell["inputs"]
                               if input_pin in pins and pins[input_pin][0] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {input_pin: self.values[pins[input_pin][0]] if input_pin in pins else 0
                              for input_pin in cell["inputs"]}
                    self.values[current] = evaluate(cell["outputs"][pin_name], values)
            stack.pop()
        return self.values[net]

    # A register's stored value is shared by name; a clock gate's output is
    # a value of its own.
    def state_output(self, name, cell, pin_name, source):
        kind, first, second, next_state = cell["state"]
        if kind == "latch" or next_state is None:
            return source("gate", name)
        stored = source("register", register_key(name))
        probe = {pin: 0 for pin in cell["inputs"]}
        probe["D"] = MASK
        polarity = evaluate(next_state, probe) != MASK
        state = stored ^ (MASK if polarity else 0)
        return evaluate(cell["outputs"][pin_name], {first: state, second: state ^ MASK})


# Nets joined by buffers and inverters, with their polarity to the net at
# the tree's root. Only copies of one net through such a tree are offered
# to the layout as equals, whatever the simulation says of other nets.
class BufferTree:
    def __init__(self, design):
        self.parent = {}
        for name, (master, pins) in design.instances.items():
            inverting = master.startswith("INV")
            if not (inverting or master.startswith(("BUF", "HB"))):
                continue
            if "A" in pins and "Y" in pins:
                self.join(pins["A"][0], pins["Y"][0], 1 if inverting else 0)

    def find(self, net):
        parity = 0
        while net in self.parent:
            net, step = self.parent[net]
            parity ^= step
        return net, parity

    def join(self, first, second, parity):
        root_first, parity_first = self.find(first)
        root_second, parity_second = self.find(second)
        if root_first != root_second:
            self.parent[root_second] = (root_first, parity_first ^ parity_second ^ parity)

    def same(self, first, second):
        return self.find(first) == self.find(second)


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True, help="register name prefix")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    constants = {}
    for item in arguments.hold:
        port, value = item.split("=")
        constants[port] = int(value)

    table = {}
    generator = random.Random(1)

    def source(kind, key):
        if (kind, key) not in table:
            table[(kind, key)] = random_word(generator)
        return table[(kind, key)]

    base = Design(arguments.base, cells, constants)
    new = Design(arguments.new, cells, constants)

    # Base nets by their values; a driver that is no buffer is preferred
    buffers = re.compile(r"^(BUF|HB\d)")
    by_value = {}
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        value = base.value(net, source)
        if value in (0, MASK):
            continue
        driver = base.driver.get(net)
        rank = 1 if driver and buffers.match(base.instances[driver[0]][0]) else 0
        by_value.setdefault(value, []).append((rank, net))
    for value in by_value:
        by_value[value].sort()

    tree = BufferTree(base)

    targets = sorted(name for name in new.instances if name.startswith(arguments.registers))
    base_registers = {register_key(name): name for name in base.instances}
    if not targets:
        sys.exit(f"plan: no register {arguments.registers}* in {arguments.new}")

    # Walk back from each D pin. Equal values are found by simulation only,
    # so the patched netlist must still be proved against the RTL.
    copied = {}
    new_cells = []
    new_nets = []
    connections = []
    taken = {}
    alternatives = {}

    def base_net(net):
        value = new.value(net, source)
        found = by_value.get(value)
        if not found:
            return None
        primary = found[0][1]
        copies = [name for _, name in found if name != primary and tree.same(name, primary)]
        if copies:
            alternatives[primary] = [primary] + copies
        return primary

    def copy_net(net):
        if net in copied:
            return copied[net]
        found = base_net(net)
        if found is not None:
            taken[found] = taken.get(found, 0) + 1
            copied[net] = found
            return found
        if net not in new.driver:
            sys.exit(f"plan: net {net} of the new netlist has no driver and no match in the base")
        name, pin_name, _ = new.driver[net]
        master, pins = new.instances[name]
        cell = cells.get(master)
        if cell is None or cell["state"] is not None or cell["outputs"][pin_name] is None:
            sys.exit(f"plan: {name} ({master}) would have to be copied; only gates are")
        target = f"{arguments.prefix}net_{len(new_nets)}"
        new_nets.append(target)
        copied[net] = target
        cell_name = f"{arguments.prefix}cell_{len(new_cells)}"
        entry = [cell_name, master, []]
        new_cells.append(entry)
        for pin, bits in pins.items():
            if pin in cell["outputs"]:
                entry[2].extend([pin, target if bits[0] == net else ""])
        for pin in cell["inputs"]:
            if pin in pins:
                entry[2].extend([pin, copy_net(pins[pin][0])])
        if len(new_cells) > arguments.max_cells:
            sys.exit(f"plan: more than {arguments.max_cells} cells to copy")
        return target

    checked = 0
    for name in targets:
        key = register_key(name)
        if key not in base_registers:
            sys.exit(f"plan: register {key} is not in the base netlist")
        data = new.instances[name][1]["D"][0]
        base_name = base_registers[key]
        base_data = base.instances[base_name][1]["D"][0]
        # The new netlist's D and the base's stored value agree in polarity.
        if new.value(data, source) == base.value(base_data, source):
            continue
        checked += 1
        connections.append([base_name, "D", copy_net(data)])

    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(new_cells)} cells, {len(new_nets)} nets, {len(connections)} D pins\n")
        handle.write("set eco_nets {\n")
        for net in new_nets:
            handle.write(f"    {{{net}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell_name, master, pins in new_cells:
            pin_text = " ".join("{" + item + "}" for item in pins)
            handle.write(f"    {{{cell_name} {master} {{{pin_text}}}}}\n")
        handle.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset eco_alternatives {\n")
        for net in sorted(alternatives):
            names = " ".join("{" + name + "}" for name in alternatives[net])
            handle.write(f"    {{{net}}} {{{names}}}\n")
        handle.write("}\nset eco_base_nets {\n")
        for net in sorted(taken):
            handle.write(f"    {{{net}}}\n")
        handle.write("}\n")
    print(f"plan: {checked} of {len(targets)} registers change, {len(new_cells)} cells, "
          f"{len(new_nets)} nets, {len(taken)} base nets taken")


if __name__ == "__main__":
    main()
