# ==============================================================================
# eco_metal.py
# Residence change mapped onto spare cells
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# The shared helpers are imported without leaving bytecode in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import MASK, Simulation, read_database, read_liberty, read_verilog  # noqa: E402

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------

# max_residence sits at bits 52:40 of the 64-bit parameter word, and the
# four banks' registered read data lie side by side in read_q.
RESIDENCE_WIDTH = 13
RESIDENCE_WORD_LSB = 40
RESIDENCE_LSB = 13
WORD_BITS = 64
BANKS = 4
READ_REGISTER = "u_param.read_q[{index}]_reg"

# The limit sum is 32 bits wide, and the zero residence adds 2^29.
TIME_BITS = 32
ZERO_RESIDENCE_BIT = 29
CHANGED_BITS = list(range(ZERO_RESIDENCE_BIT, TIME_BITS))

# Gate levels searched forward of the read registers for a word bit, and
# back from a register's D pin for the reset
WORD_LEVELS = 4
RESET_LEVELS = 4

# Spare inputs sit on these nets, and new nets take this prefix.
TIE_NET = re.compile(r"spare_\w+_low_\d+$")
NET_PREFIX = "metal_residence"


# ------------------------------------------------------------------------------
# Changed registers between the two syntheses
# ------------------------------------------------------------------------------

def escape(name):
    return "\\" + name + " "


def constant_or(net):
    return net if net.startswith("1'") else escape(net)


def macro_outputs(netlist, cells):
    """Macros have no function here. A macro pin whose net no cell or port
    drives is one of its outputs."""
    driven = set(netlist.inputs)
    for master, pins in netlist.instances.values():
        cell = cells.get(master)
        if cell is not None:
            driven.update(net for pin, net in pins.items() if pin in cell.outputs)
    outputs = set()
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            outputs.update(f"{name}/{pin}" for pin, net in pins.items() if net not in driven)
    return outputs


def write_cut(netlist, cells, module, points, path):
    """Writes the netlist as one combinational module. Every register,
    clock gate and macro is cut: its outputs become inputs and its inputs
    become outputs, each named INSTANCE/PIN. Only the given points are
    kept as outputs, so that both sides have the same ports."""
    inputs = list(netlist.inputs)
    outputs = []
    lines = []
    cut_outputs = macro_outputs(netlist, cells)
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        if cell is not None and not cell.sequential:
            connections = ", ".join(f".{pin}({constant_or(net)})" for pin, net in sorted(pins.items()))
            lines.append(f"  {master} {escape(name)}({connections});")
            continue
        for pin, net in sorted(pins.items()):
            point = f"{name}/{pin}"
            if cell is not None and pin in cell.outputs or point in cut_outputs:
                inputs.append(point)
                lines.append(f"  assign {escape(net)} = {escape(point)};")
            elif point in points:
                outputs.append(point)
                lines.append(f"  assign {escape(point)} = {constant_or(net)};")
    for net in netlist.outputs:
        if net in points:
            outputs.append(net)
            lines.append(f"  assign {escape(net)} = {constant_or(netlist.resolve(net))};")
    wires = set()
    for _, pins in netlist.instances.values():
        wires.update(net for net in pins.values() if not net.startswith("1'"))
    wires -= set(inputs) | set(outputs)
    with open(path, "w") as handle:
        handle.write(f"module {module}({', '.join(escape(p) for p in inputs + outputs)});\n")
        for port in inputs:
            handle.write(f"  input {escape(port)};\n")
        for port in outputs:
            handle.write(f"  output {escape(port)};\n")
        for wire in sorted(wires):
            handle.write(f"  wire {escape(wire)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


def state_points(netlist, cells):
    """Data and enable pins of every register, clock gate and macro, and
    every output port. Clock pins are left to the clock tree check."""
    points = set()
    cut_outputs = macro_outputs(netlist, cells)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None and not cell.sequential:
            continue
        for pin in pins:
            point = f"{name}/{pin}"
            if pin in ("CLK", "clk") or point in cut_outputs:
                continue
            if cell is not None and pin in cell.outputs:
                continue
            points.add(point)
    points.update(netlist.outputs)
    return points


def changed_registers(base_path, patched_path, cells, liberty, work):
    """Proves every state point of the patched synthesis against the base
    one with Yosys, point by point, and returns those that differ."""
    base = read_verilog(base_path)
    patched = read_verilog(patched_path)
    base_points = state_points(base, cells)
    patched_points = state_points(patched, cells)
    common = base_points & patched_points
    unmatched = sorted(base_points ^ patched_points)

    write_cut(base, cells, "gold", common, f"{work}/base_cut.v")
    write_cut(patched, cells, "gate", common, f"{work}/patched_cut.v")
    # Register outputs must also match by name on the input side.
    with open(f"{work}/base_cut.v") as handle:
        gold_inputs = set(re.findall(r"^  input \\(\S+) ;", handle.read(), re.M))
    with open(f"{work}/patched_cut.v") as handle:
        gate_inputs = set(re.findall(r"^  input \\(\S+) ;", handle.read(), re.M))
    if gold_inputs != gate_inputs:
        unmatched += sorted(gold_inputs ^ gate_inputs)

    combinational = [path for path in liberty if not re.search(r"_SEQ_", path)]
    script = f"{work}/compare.ys"
    with open(script, "w") as handle:
        for path in combinational:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {work}/base_cut.v\n")
        handle.write(f"read_verilog {work}/patched_cut.v\n")
        handle.write("flatten gold gate\n")
        handle.write("rename -hide gold/w:* gate/w:*\n")
        handle.write("equiv_make gold gate equiv\n")
        handle.write("hierarchy -top equiv\n")
        handle.write("opt_clean\n")
        handle.write("equiv_simple\n")
        handle.write("equiv_status\n")
    log = f"{work}/compare.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.DEVNULL, stderr=handle)
    with open(log) as handle:
        text = handle.read()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    if status.returncode != 0 or not found:
        sys.exit(f"eco_metal: the comparison of the two syntheses failed, see {log}")
    unproved = sorted(set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold \\\S+", text)))
    return int(found.group(1)), unproved, unmatched, len(common)


# ------------------------------------------------------------------------------
# Database by function
# ------------------------------------------------------------------------------

def skewed(signature):
    ones = signature.bit_count()
    return ones < 64 or ones > MASK.bit_length() - 64


class Block:
    """The routed block as a netlist with random signatures, in which any
    net can be forced to a value for one evaluation."""

    def __init__(self, listing, cells):
        self.netlist = read_database(listing)
        self.cells = cells
        self.simulation = Simulation(self.netlist, cells)
        self.leaves = dict(self.simulation.values)
        self.lanes = MASK.bit_length()

    def values(self, nets, forced=None):
        self.simulation.values = dict(self.leaves)
        self.simulation.values.update(forced or {})
        return [self.simulation.value(net) for net in nets]

    def master(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def is_register(self, name):
        cell = self.cells.get(self.master(name))
        return cell is not None and cell.sequential and "D" in self.pins(name)

    def output(self, name):
        cell = self.cells[self.master(name)]
        pins = self.pins(name)
        found = [pin for pin in cell.outputs if pin in pins]
        if len(found) != 1:
            sys.exit(f"eco_metal: {name} has {len(found)} connected outputs")
        return found[0], pins[found[0]]

    def fanout(self, nets, levels):
        """Output nets of the gates within the given number of levels
        forward of the nets, and the registers that they reach."""
        found = set()
        registers = set()
        frontier = set(nets)
        for _ in range(levels):
            following = set()
            for net in frontier:
                for name, pin in self.simulation.loads.get(net, []):
                    cell = self.cells.get(self.master(name))
                    if cell is None:
                        continue
                    if cell.sequential:
                        registers.add(name)
                        continue
                    for output in cell.outputs:
                        if output in self.pins(name):
                            following.add(self.pins(name)[output])
            following -= found
            found |= following
            frontier = following
        return found, registers

    def fanin(self, net, levels):
        found = {net}
        frontier = {net}
        for _ in range(levels):
            before = set()
            for item in frontier:
                driver = self.simulation.driver.get(item)
                if driver is None:
                    continue
                name, _ = driver
                cell = self.cells.get(self.master(name))
                if cell is None or cell.sequential:
                    continue
                before.update(self.pins(name)[pin] for pin in cell.inputs if pin in self.pins(name))
            before -= found
            found |= before
            frontier = before
        return found

    def cone_leaves(self, net):
        """Register and port nets in the transitive fan-in of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            driver = self.simulation.driver.get(item)
            if driver is None:
                found.add(item)
                continue
            name, _ = driver
            cell = self.cells.get(self.master(name))
            if cell is None or cell.sequential:
                found.add(item)
                continue
            stack += [self.pins(name)[pin] for pin in cell.inputs if pin in self.pins(name)]
        return found

    def location(self, name):
        return self.netlist.locations[name]

    def driver_location(self, net):
        name, _ = self.simulation.driver[net]
        return self.location(name)


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def find_reset(block, registers):
    """The net that, when asserted, holds every given register's D at a
    constant. Its asserted lanes are returned with every net that carries
    it in either polarity."""
    common = None
    for name in registers:
        data = block.pins(name)["D"]
        candidates = sorted(block.fanin(data, RESET_LEVELS) - {data})
        signatures = block.values([data] + candidates)
        value = signatures[0]
        found = set()
        for signature in signatures[1:]:
            if skewed(signature):
                continue
            for asserted in (signature, ~signature & MASK):
                if value & asserted == 0 or ~value & asserted & MASK == 0:
                    found.add(asserted)
        common = found if common is None else common & found
    if not common or len(common) != 1:
        sys.exit(f"eco_metal: {len(common or [])} candidates for the reset of {registers[:3]}")
    asserted = common.pop()
    every = [net for net in block.simulation.driver if net not in block.netlist.port_nets]
    nets = {True: [], False: []}
    for net, signature in zip(every, block.values(every)):
        if signature == asserted:
            nets[True].append(net)
        elif signature == ~asserted & MASK:
            nets[False].append(net)
    return asserted, nets


def register_polarity(block, name, asserted, required=True):
    """True when the register stores its RTL value, False when it stores
    the complement. Either way it must reset to RTL zero."""
    data = block.values([block.pins(name)["D"]])[0]
    if data & asserted == 0:
        return True
    if ~data & asserted & MASK == 0:
        return False
    if required:
        sys.exit(f"eco_metal: {name} has no constant reset value")
    return None


def value_forcing(block, name, polarity, value):
    """Forcing of a register's output net that makes its RTL value the
    given lanes."""
    pin, net = block.output(name)
    stored = value if polarity else ~value & MASK
    return {net: ~stored & MASK if pin.startswith("QN") else stored}


def find_word_bits(block, asserted):
    """For each max_residence bit, every net that is the OR (or its
    complement) of the four banks' read registers of that bit."""
    words = []
    registers = []
    for bit in range(RESIDENCE_WIDTH):
        names = [READ_REGISTER.format(index=bank * WORD_BITS + RESIDENCE_WORD_LSB + bit)
                 for bank in range(BANKS)]
        for name in names:
            if name not in block.netlist.instances or not block.is_register(name):
                sys.exit(f"eco_metal: no read register {name}")
        polarities = [register_polarity(block, name, asserted) for name in names]
        registers.append(list(zip(names, polarities)))
        outputs = [block.output(name)[1] for name in names]
        candidates = sorted(block.fanout(outputs, WORD_LEVELS)[0])
        tables = {net: [] for net in candidates}
        for pattern in range(1 << BANKS):
            forced = {}
            for bank, (name, polarity) in enumerate(zip(names, polarities)):
                forced.update(value_forcing(block, name, polarity, MASK if pattern >> bank & 1 else 0))
            for net, signature in zip(candidates, block.values(candidates, forced)):
                tables[net].append(signature)
        found = []
        for net, table in tables.items():
            if any(signature not in (0, MASK) for signature in table):
                continue
            ones = [signature == MASK for signature in table]
            if ones == [pattern != 0 for pattern in range(1 << BANKS)]:
                found.append((net, True))
            elif ones == [pattern == 0 for pattern in range(1 << BANKS)]:
                found.append((net, False))
        if not found:
            sys.exit(f"eco_metal: no net carries max_residence bit {bit}")
        words.append(found)
    return words, registers


def lanes(signature, count):
    return [signature >> lane & 1 for lane in range(count)]


def find_limit_registers(block, asserted, reset_nets, read_registers):
    """Registers of the limit sum, arrival plus max_residence shifted up,
    by bit. Each is paired with the arrival register that it equals when
    the field is zero, ranked by how many of those its cone reaches, and
    then checked against the sum on random lanes."""
    released = {net: 0 for net in reset_nets[True]}
    released.update({net: MASK for net in reset_nets[False]})
    reads = [item for bit in read_registers for item in bit]
    outputs = [block.output(name)[1] for name, _ in reads]
    _, reached = block.fanout(outputs, 64)
    reached = sorted(name for name in reached if block.is_register(name))

    zero = dict(released)
    for name, polarity in reads:
        zero.update(value_forcing(block, name, polarity, 0))
    leaf_nets = {}
    for name in block.netlist.instances:
        if block.is_register(name):
            net = block.output(name)[1]
            leaf_nets[net] = name
    leaf_list = sorted(leaf_nets)
    by_signature = defaultdict(list)
    for net, signature in zip(leaf_list, block.values(leaf_list, zero)):
        by_signature[signature].append(net)

    pairs = {}
    for name in reached:
        polarity = register_polarity(block, name, asserted, required=False)
        if polarity is None:
            continue
        data = block.values([block.pins(name)["D"]], zero)[0]
        value = data if polarity else ~data & MASK
        if skewed(value):
            continue
        for signature, inverted in ((value, False), (~value & MASK, True)):
            for net in by_signature.get(signature, []):
                if leaf_nets[net] != name:
                    pairs[name] = (polarity, net, inverted)
    if len(pairs) != TIME_BITS - RESIDENCE_LSB:
        sys.exit(f"eco_metal: {len(pairs)} registers pair with an arrival bit, "
                 f"{TIME_BITS - RESIDENCE_LSB} expected")

    arrival_nets = {pair[1] for pair in pairs.values()}
    ranks = {name: len(block.cone_leaves(block.pins(name)["D"]) & arrival_nets) for name in pairs}
    order = sorted(pairs, key=lambda name: ranks[name])
    if sorted(ranks.values()) != list(range(1, len(pairs) + 1)):
        sys.exit(f"eco_metal: the limit registers' cones do not form one carry chain: {sorted(ranks.values())}")

    # Bank 0 alone holds random residence bits, so that the field takes
    # every value and not mostly all ones.
    forced = dict(released)
    residence = []
    for bit, registers in enumerate(read_registers):
        for bank, (name, polarity) in enumerate(registers):
            value = block.values([block.output(name)[1]])[0] if bank == 0 else 0
            if bank == 0:
                pin, _ = block.output(name)
                stored = ~value & MASK if pin.startswith("QN") else value
                value = stored if polarity else ~stored & MASK
            forced.update(value_forcing(block, name, polarity, value))
            if bank == 0:
                residence.append(value)
    data = block.values([block.pins(name)["D"] for name in order] + [pairs[name][1] for name in order], forced)
    count = 512
    arrival_lanes = []
    for position, name in enumerate(order):
        signature = data[len(order) + position]
        if pairs[name][2]:
            signature = ~signature & MASK
        arrival_lanes.append(lanes(signature, count))
    residence_lanes = [lanes(signature, count) for signature in residence]
    for position, name in enumerate(order):
        polarity = pairs[name][0]
        value = lanes(data[position] if polarity else ~data[position] & MASK, count)
        for lane in range(count):
            arrival = sum(bits[lane] << index for index, bits in enumerate(arrival_lanes))
            field = sum(bits[lane] << index for index, bits in enumerate(residence_lanes))
            if (arrival + field) >> position & 1 != value[lane]:
                sys.exit(f"eco_metal: {name} is not bit {RESIDENCE_LSB + position} of the limit sum")
    return [(RESIDENCE_LSB + position, name, pairs[name][0]) for position, name in enumerate(order)]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    """Gates of the change as spare types, with literals: a net and the
    level at which the term it stands for is true."""

    def __init__(self):
        self.gates = []
        self.count = 0

    def gate(self, kind, inputs, name=None):
        if name is None:
            name = f"{NET_PREFIX}_{self.count}"
            self.count += 1
        self.gates.append({"kind": kind, "inputs": inputs, "output": ("new", name)})
        return ("new", name)

    def conjunction(self, literals, name=None):
        """AND of the literals, as a net that is high when it is true. Low
        literals pair in NOR2 gates, and highs in AND3 and AND2 gates."""
        literals = list(literals)
        while len(literals) > 1 or not literals[0][1]:
            highs = [net for net, level in literals if level]
            lows = [net for net, level in literals if not level]
            groups = []
            while len(lows) >= 2:
                groups.append(("NOR2", [lows.pop(0), lows.pop(0)]))
            if lows:
                highs.append(self.gate("INV", [lows.pop()]))
            while len(highs) >= 3:
                groups.append(("AND3", highs[:3]))
                highs = highs[3:]
            if len(highs) == 2:
                groups.append(("AND2", highs))
                highs = []
            last = len(groups) == 1 and not highs
            literals = [(self.gate(kind, inputs, name if last else None), True) for kind, inputs in groups]
            literals += [(net, True) for net in highs]
        return literals[0][0]


def build_patch(words, reset, limit):
    """The zero detect of the field, gated by the reset, and the increment
    of bits 31:29 by it. Polarities come from the literals."""
    patch = Patch()
    literals = [(net, not positive) for net, positive in words]
    literals.append(reset)
    zero = patch.conjunction(literals, f"{NET_PREFIX}_zero")

    # Carry into each changed bit, as a literal of its own
    data = {bit: (("old", net), polarity) for bit, net, polarity in limit}
    outputs = {}
    carry = (zero, True)
    for bit in CHANGED_BITS:
        net, polarity = data[bit]
        if bit > ZERO_RESIDENCE_BIT:
            below = [(data[lower][0], data[lower][1]) for lower in range(ZERO_RESIDENCE_BIT, bit)]
            if len(below) == 1 and below[0][1]:
                carry = (patch.gate("NAND2", [zero, below[0][0]], f"{NET_PREFIX}_carry_{bit}"), False)
            else:
                carry = (patch.conjunction([(zero, True)] + below, f"{NET_PREFIX}_carry_{bit}"), True)
        kind = "XOR2" if carry[1] else "XNOR2"
        outputs[bit] = patch.gate(kind, [net, carry[0]], f"{NET_PREFIX}_next_{bit}")
    return patch, outputs


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def spare_kind(master):
    return re.match(r"([A-Z]+\d*)x", master).group(1)


def free_spares(block):
    """Spare gates whose every input is on a low tie net and whose output
    has no net, by kind."""
    found = defaultdict(list)
    for name, (master, pins) in block.netlist.instances.items():
        if not name.startswith("spare_") or name.endswith(("_flop", "_tiehi")) or "_tielo_" in name:
            continue
        cell = block.cells[master]
        if any(pin in pins for pin in cell.outputs):
            continue
        if not all(TIE_NET.match(pins.get(pin, "")) for pin in cell.inputs):
            continue
        found[spare_kind(master)].append(name)
    return found


def map_spares(block, patch, outputs, limit, spares):
    """Takes the nearest free spare of each gate's kind, from the registers
    back to the field: each gate aims at the middle of its placed loads and
    of the drivers of its existing inputs."""
    loads = defaultdict(list)
    for bit, net in outputs.items():
        name = next(name for b, name, _ in limit if b == bit)
        loads[net].append(block.location(name))
    order = list(reversed(patch.gates))
    for gate in order:
        targets = list(loads[gate["output"]])
        for kind, net in gate["inputs"]:
            if kind == "old":
                targets.append(block.driver_location(net))
        target = centre(targets)
        candidates = spares.get(gate["kind"], [])
        if not candidates:
            sys.exit(f"eco_metal: no free spare {gate['kind']} left")
        chosen = min(candidates, key=lambda name: (distance(block.location(name), target), name))
        candidates.remove(chosen)
        gate["cell"] = chosen
        for item in gate["inputs"]:
            if item[0] == "new":
                loads[item].append(block.location(chosen))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    # Changed registers of the syntheses. The proof takes half an hour, so
    # its result is kept in the work folder under the digest of its inputs
    # and taken again only for the same netlists and libraries.
    digest = hashlib.sha256()
    for path in [arguments.base, arguments.patched] + sorted(arguments.liberty):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    kept = f"{arguments.work}/comparison_{digest.hexdigest()[:16]}.json"
    if os.path.exists(kept):
        with open(kept) as handle:
            equivalences, unproved, unmatched, compared = json.load(handle)
        say(f"Comparison taken from {kept}")
    else:
        equivalences, unproved, unmatched, compared = changed_registers(
            arguments.base, arguments.patched, cells, arguments.liberty, arguments.work)
        with open(kept, "w") as handle:
            json.dump([equivalences, unproved, unmatched, compared], handle)
    say(f"State points compared: {compared} ({equivalences} equivalences), "
        f"proved equal: {equivalences - len(unproved)}")
    for point in unmatched:
        say(f"  only in one synthesis: {point}")
    if unmatched:
        sys.exit("eco_metal: the two syntheses differ in their registers")
    for point in unproved:
        say(f"  changed: {point}")
    changed = sorted(point.rsplit("/", 1)[0] for point in unproved)
    if any(not point.endswith("/D") for point in unproved):
        sys.exit("eco_metal: a point other than a register's D pin changed")

    # Registers and nets by function in the block
    block = Block(arguments.database, cells)
    reads = [READ_REGISTER.format(index=bank * WORD_BITS + RESIDENCE_WORD_LSB + bit)
             for bit in range(RESIDENCE_WIDTH) for bank in range(BANKS)]
    asserted, reset_nets = find_reset(block, reads)
    words, read_registers = find_word_bits(block, asserted)
    chain = find_limit_registers(block, asserted, reset_nets, read_registers)
    limit = [(bit, name, polarity) for bit, name, polarity in chain if bit in CHANGED_BITS]
    say(f"Limit sum registers found: {len(chain)} (bits {chain[0][0]} to {chain[-1][0]})")
    for bit, name, polarity in chain:
        say(f"  bit {bit:2d} {block.netlist.raw.get(name, name)} "
            f"D {'true' if polarity else 'inverted'} on {block.pins(name)['D']}")
    found = sorted(name for _, name, _ in limit)
    if found != changed:
        sys.exit(f"eco_metal: the syntheses change {changed}, the block's bits "
                 f"{CHANGED_BITS[0]} to {CHANGED_BITS[-1]} are {found}")
    for _, name, _ in limit:
        register_polarity(block, name, asserted)

    # Existing nets nearest the changed registers
    anchor = centre([block.location(name) for _, name, _ in limit])

    def nearest(nets):
        return min(nets, key=lambda item: (distance(block.driver_location(item[0]), anchor), item[0]))

    word_nets = []
    for bit, candidates in enumerate(words):
        net, positive = nearest(candidates)
        word_nets.append((net, positive))
        say(f"max_residence[{bit:2d}]: {len(candidates)} nets, taken {net} "
            f"({'OR' if positive else 'NOR'} of the banks)")
    reset_candidates = [(net, True) for net in reset_nets[True]] + [(net, False) for net in reset_nets[False]]
    reset_net, active_high = nearest(reset_candidates)
    say(f"reset: {len(reset_candidates)} nets, taken {reset_net} (active {'high' if active_high else 'low'})")

    patch, outputs = build_patch([(("old", net), positive) for net, positive in word_nets],
                                 (("old", reset_net), not active_high),
                                 [(bit, block.pins(name)["D"], polarity) for bit, name, polarity in limit])
    spares = free_spares(block)
    map_spares(block, patch, outputs, limit, spares)

    # Edits, in the database's spelling
    def spelled(item):
        kind, net = item
        return block.netlist.raw.get(net, net) if kind == "old" else net

    lines = []
    changed_nets = set()
    for gate in patch.gates:
        lines.append(["net", gate["output"][1]])
    for gate in patch.gates:
        name = gate["cell"]
        master, pins = block.netlist.instances[name]
        cell = cells[master]
        output = next(pin for pin in cell.outputs)
        for pin, item in zip(cell.inputs, gate["inputs"]):
            lines.append(["connect", block.netlist.raw.get(name, name), pin, spelled(item)])
            changed_nets.add(spelled(item))
            changed_nets.add(block.netlist.raw.get(pins[pin], pins[pin]))
        lines.append(["connect", block.netlist.raw.get(name, name), output, spelled(gate["output"])])
        changed_nets.add(spelled(gate["output"]))
    for bit, name, _ in limit:
        lines.append(["connect", block.netlist.raw.get(name, name), "D", spelled(outputs[bit])])
        changed_nets.add(block.netlist.raw.get(block.pins(name)["D"], block.pins(name)["D"]))
    with open(arguments.edits, "w") as handle:
        for items in lines:
            handle.write(" ".join("{" + item + "}" for item in items) + "\n")

    say()
    say(f"{'Cell':<34} {'Type':<22} {'Inputs':<70} Output")
    kinds = defaultdict(int)
    for gate in patch.gates:
        kinds[gate["kind"]] += 1
        inputs = " ".join(spelled(item) for item in gate["inputs"])
        say(f"{gate['cell']:<34} {block.master(gate['cell']):<22} {inputs:<70} {spelled(gate['output'])}")
    say()
    say("Spares by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    say(f"Spare cells used: {len(patch.gates)}")
    say(f"Nets reconnected: {len(changed_nets)} "
        f"({len(patch.gates)} new, {len(changed_nets) - len(patch.gates)} existing)")
    for net in sorted(changed_nets):
        say(f"  {net}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
