# ==============================================================================
# eco_cone.py
# Functional patch from the changed registers' cones
# ==============================================================================

import argparse
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

# Nets are compared by their values over random states of the registers,
# macro outputs and inputs, drawn alike in every netlist for the same name.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# A net whose signature has fewer ones or zeros than this is too skewed for
# a random signature to tell it apart from another, so it is never matched
# and its gate is copied instead.
SKEW_LIMIT = 64

# Functional mode: scan shift and test muxes held off
HELD = {"scan_en": 0, "scan_mode": 0}

# The scan stage drives these from the chains' ends
INSERTED = re.compile(r"scan_out\[\d+\]$")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.inputs = []
        self.outputs = {}


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = ", ".join(f"p_{pin}" for pin in inputs)
    body = re.sub(r"\b([A-Za-z_]\w*)\b",
                  lambda m: m.group(1) if m.group(1) == "MASK" else f"p_{m.group(1)}",
                  expression)
    return eval(f"lambda {names}: ({body}) & MASK", {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if name in cells:
                continue
            cell = Cell(name)
            cell.sequential = bool(re.search(
                r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk))
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk))
            functions = {}
            for index, match in enumerate(pins):
                end = pins[index + 1].start() if index + 1 < len(pins) else len(chunk)
                body = chunk[match.end():end]
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(match.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                    functions[match.group(1)] = function.group(1) if function else None
            for pin, function in functions.items():
                if cell.sequential or function is None:
                    cell.outputs[pin] = None
                else:
                    cell.outputs[pin] = compile_function(function, cell.inputs)
            cells[name] = cell
    return cells


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def key(name):
    """Database names escape brackets inside hierarchical names."""
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.instances = {}      # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.locations = {}
        self.raw = {}            # key -> database spelling
        self.port_nets = set()
        self.port_of = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|"
                   r"[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;=:]", re.S)


def read_verilog(path):
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith("/")]
    netlist = Netlist()
    widths = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def bits(items, index):
        """Parses one expression into net names, most significant bit first."""
        token = items[index]
        if token == "{":
            found = []
            index += 1
            while items[index] != "}":
                part, index = bits(items, index)
                found += part
                if items[index] == ",":
                    index += 1
            return found, index + 1
        if "'" in token:
            size, value = token.split("'")
            value = value[1:].replace("_", "")
            number = int(value, {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))], index + 1
        name = token[1:] if token.startswith("\\") else token
        index += 1
        if index < len(items) and items[index] == "[":
            high = int(items[index + 1])
            if items[index + 2] == ":":
                low = int(items[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], index + 5
            return [f"{name}[{high}]"], index + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    statement()
    while tokens[position] != "endmodule":
        items = statement()
        head = items[0]
        if head in ("input", "output", "inout", "wire"):
            body = items[1:]
            span = None
            if body[0] == "[":
                span = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in (t[1:] if t.startswith("\\") else t for t in body if t != ","):
                if span:
                    widths[name] = span
                    step = -1 if span[0] >= span[1] else 1
                    names = [f"{name}[{i}]" for i in range(span[0], span[1] + step, step)]
                else:
                    names = [name]
                if head == "input":
                    netlist.inputs += names
                elif head == "output":
                    netlist.outputs += names
        elif head == "assign":
            split = items.index("=")
            left, _ = bits(items[1:split], 0)
            right, _ = bits(items[split + 1:], 0)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            master = head
            name = items[1][1:] if items[1].startswith("\\") else items[1]
            pins = {}
            index = 3
            while index < len(items) and items[index] == ".":
                pin = items[index + 1]
                index += 3
                if items[index] == ")":
                    index += 1
                else:
                    nets, index = bits(items, index)
                    index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if index < len(items) and items[index] == ",":
                    index += 1
            netlist.instances[name] = (master, pins)
    for name, (master, pins) in netlist.instances.items():
        netlist.instances[name] = (master, {p: netlist.resolve(n) for p, n in pins.items()})
    return netlist


def read_database(path):
    """Reads the dump written by the ECO stage from the database."""
    netlist = Netlist()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "i":
                current = key(fields[1])
                netlist.raw[current] = fields[1]
                netlist.instances[current] = (fields[2], {})
                netlist.locations[current] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "p":
                netlist.instances[current][1][fields[1]] = key(fields[2])
                netlist.raw[key(fields[2])] = fields[2]
            elif fields[0] == "b":
                net = key(fields[3])
                netlist.raw[net] = fields[3]
                netlist.port_nets.add(net)
                netlist.port_of[net] = key(fields[1])
                if fields[2] == "INPUT":
                    netlist.inputs.append(net)
                else:
                    netlist.outputs.append(net)
    return netlist


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Signatures of every net, from random states of the registers, macro
    outputs and inputs. Leaves get the same value in every netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        for net in netlist.inputs:
            port = netlist.port_of.get(net, net)
            self.values[net] = HELD[port] * MASK if port in HELD else leaf_value(port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        self.values["1'bx"] = 0
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif cell is not None:
                    self.loads[net].append((name, pin))
        # Macros have no function here. Any net that only they can drive
        # is one of their outputs.
        for name, (master, pins) in sorted(netlist.instances.items()):
            if master in cells:
                continue
            for pin, net in sorted(pins.items()):
                if net not in self.driver and net not in self.values:
                    self.driver[net] = (name, pin)
                elif self.driver.get(net, (None,))[0] != name:
                    self.loads[net].append((name, pin))

    def is_leaf(self, net):
        if net in self.values and net not in self.driver:
            return True
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        cell = self.cells.get(self.netlist.instances[name][0])
        return cell is None or cell.outputs[pin] is None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = 0
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.netlist.instances[name]
            cell = self.cells.get(master)
            if cell is None or cell.outputs[pin] is None:
                self.values[top] = leaf_value(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack += missing
                continue
            arguments = [self.values[pins[p]] if p in pins else 0 for p in cell.inputs]
            for output, function in cell.outputs.items():
                if output in pins:
                    self.values[pins[output]] = function(*arguments)
            stack.pop()
        return self.values[net]


def next_state_pins(simulation):
    """Data inputs of every register and macro, and every output port."""
    points = {}
    netlist = simulation.netlist
    for name, (master, pins) in netlist.instances.items():
        cell = simulation.cells.get(master)
        if cell is not None and not cell.sequential:
            continue
        for pin, net in pins.items():
            if cell is not None and pin in cell.outputs:
                continue
            if cell is None and simulation.driver.get(net, (None,))[0] == name:
                continue
            if pin in ("CLK", "SE", "SI"):
                continue
            points[f"{name}/{pin}"] = net
    for net in netlist.outputs:
        points[netlist.port_of.get(net, net)] = netlist.resolve(net)
    return points


def differences(first, second):
    one = next_state_pins(first)
    other = next_state_pins(second)
    common = sorted(set(one) & set(other))
    changed = [p for p in common if first.value(one[p]) != second.value(other[p])]
    return changed, sorted(set(one) - set(other)), sorted(set(other) - set(one))


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def skewed(signature):
    ones = signature.bit_count()
    return ones < SKEW_LIMIT or ones > PATTERNS - SKEW_LIMIT


class Planner:
    def __init__(self, patched, database):
        self.patched = patched
        self.database = database
        self.target = (0, 0)
        self.by_signature = defaultdict(list)
        for net in database.driver:
            if net not in database.netlist.port_nets:
                self.by_signature[database.value(net)].append(net)
        self.cost = {}
        self.cells = []
        self.nets = {}

    def nearest(self, candidates):
        def distance(net):
            name, _ = self.database.driver[net]
            x, y = self.database.netlist.locations[name]
            return math.hypot(x - self.target[0], y - self.target[1]), net
        return min(candidates, key=distance)

    def match(self, signature):
        if skewed(signature):
            return None
        candidates = self.by_signature.get(signature)
        return self.nearest(candidates) if candidates else None

    def price(self, net):
        """Cells needed to rebuild a net of the patched netlist."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.cost:
                stack.pop()
                continue
            signature = self.patched.value(top)
            if self.match(signature):
                self.cost[top] = (0, "join")
                stack.pop()
                continue
            if self.patched.is_leaf(top):
                raise SystemExit(f"eco_cone: {top} of the patched netlist has no twin in the database")
            name, _ = self.patched.driver[top]
            master, pins = self.patched.netlist.instances[name]
            inputs = [pins[p] for p in self.patched.cells[master].inputs if p in pins]
            missing = [n for n in inputs if n not in self.cost]
            if missing:
                stack += missing
                continue
            copy = 1 + sum(self.cost[n][0] for n in inputs)
            inverted = self.match(~signature & MASK)
            if inverted and copy > 1:
                self.cost[top] = (1, "invert")
            else:
                self.cost[top] = (copy, "copy")
            stack.pop()
        return self.cost[net][0]

    def build(self, net):
        """Returns the database net, existing or new, for a patched net.

        New cells and nets take flat names with one prefix. The padding
        command of the legalization finds cells by name, and it matches
        no name with the escaped brackets of the hierarchical ones.
        """
        if net in self.nets:
            return self.nets[net]
        self.price(net)
        how = self.cost[net][1]
        signature = self.patched.value(net)
        if how == "join":
            self.nets[net] = ("old", self.match(signature))
            return self.nets[net]
        if how == "invert":
            source = self.match(~signature & MASK)
            output = ("new", f"eco_tc7_net_{len(self.cells)}")
            master = "INVx1_ASAP7_75t_L"
            self.cells.append((f"eco_tc7_{len(self.cells)}", master,
                               {"A": ("old", source), "Y": output}, "inverter"))
            self.nets[net] = output
            return output
        name, _ = self.patched.driver[net]
        master, pins = self.patched.netlist.instances[name]
        cell = self.patched.cells[master]
        connections = {}
        for pin in cell.inputs:
            if pin in pins:
                connections[pin] = self.build(pins[pin])
        index = len(self.cells)
        for pin in cell.outputs:
            if pin in pins:
                connections[pin] = ("new", f"eco_tc7_net_{index}_{pin}")
        self.cells.append((f"eco_tc7_{index}", master, connections, name))
        self.nets[net] = connections[self.patched.driver[net][1]]
        for pin in cell.outputs:
            if pin in pins:
                self.nets.setdefault(pins[pin], connections[pin])
        return self.nets[net]


def sweep(database, reconnected, added_loads):
    """Database gates that drive nothing once the registers are reconnected."""
    block = database.netlist
    loads = {net: len(items) for net, items in database.loads.items()}
    for net in block.port_nets:
        loads[net] = loads.get(net, 0) + 1
    for net, count in added_loads.items():
        loads[net] = loads.get(net, 0) + count
    for net in reconnected:
        loads[net] -= 1
    removed = []
    pending = list(reconnected)
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net not in database.driver:
            continue
        name, _ = database.driver[net]
        if name in removed:
            continue
        master, pins = block.instances[name]
        cell = database.cells.get(master)
        if cell is None or cell.sequential:
            continue
        if any(loads.get(pins[p], 0) > 0 for p in cell.outputs if p in pins):
            continue
        removed.append(name)
        for pin in cell.inputs:
            if pin in pins:
                loads[pins[pin]] -= 1
                pending.append(pins[pin])
    return removed


def database_name(name):
    """Spells a new name as the database spells those of synthesis."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Simulation(read_verilog(arguments.base), cells)
    patched = Simulation(read_verilog(arguments.patched), cells)
    database = Simulation(read_database(arguments.database), cells)

    # Changed registers
    changed, only_base, only_patched = differences(base, patched)
    if only_base or only_patched:
        sys.exit(f"eco_cone: registers differ by name: {only_base[:5]} {only_patched[:5]}")
    print(f"Next-state functions changed: {len(changed)}")
    for point in changed:
        print(f"  {point}")
    if not changed:
        sys.exit("eco_cone: the patched netlist changes no register")

    # The database must differ from the patched netlist at the same points
    # and nowhere else, or the signatures cannot be trusted.
    block_changed, _, missing = differences(database, patched)
    block_changed = [p for p in block_changed if not INSERTED.match(p)]
    if missing:
        sys.exit(f"eco_cone: the database lacks {missing[:5]}")
    if sorted(block_changed) != changed:
        extra = sorted(set(block_changed) ^ set(changed))
        sys.exit(f"eco_cone: the database and the base netlist disagree at {extra[:10]}")

    # Cone copies
    planner = Planner(patched, database)
    registers = []
    reconnected = []
    added_loads = defaultdict(int)
    for point in changed:
        register, pin = point.rsplit("/", 1)
        if register not in database.netlist.instances:
            sys.exit(f"eco_cone: {point} is not a register pin of the database")
        planner.target = database.netlist.locations[register]
        first = len(planner.cells)
        kind, net = planner.build(patched.netlist.instances[register][1][pin])
        reconnected.append(database.netlist.instances[register][1][pin])
        if kind == "old":
            added_loads[net] += 1
            net = database.netlist.raw[net]
        else:
            net = database_name(net)
        registers.append(["register", database.netlist.raw[register], pin, kind, net])
        print(f"{point}: {len(planner.cells) - first} cells")

    cells_lines = []
    pins_lines = []
    for name, master, connections, origin in planner.cells:
        cells_lines.append(["cell", database_name(name), master, origin])
        for pin, (kind, net) in connections.items():
            if kind == "old":
                pins_lines.append(["pin", database_name(name), pin, "old", database.netlist.raw[net]])
                added_loads[net] += 1
            else:
                pins_lines.append(["pin", database_name(name), pin, "new", database_name(net)])

    # Dead gates
    removed = sweep(database, reconnected, added_loads)
    remove_lines = [["remove", database.netlist.raw[name], database.netlist.instances[name][0]]
                    for name in removed]

    print(f"Cells to add: {len(planner.cells)}")
    print(f"Cells to remove: {len(removed)}")
    for name, master, connections, origin in planner.cells:
        print(f"  + {name} {master} (from {origin})")
    for name in removed:
        print(f"  - {name} {database.netlist.instances[name][0]}")

    # Registers move to their new cones before the old gates go.
    with open(arguments.patch, "w") as handle:
        for items in cells_lines + pins_lines + registers + remove_lines:
            handle.write(" ".join("{" + item + "}" for item in items) + "\n")


if __name__ == "__main__":
    main()
