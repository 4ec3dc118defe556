#!/usr/bin/env python3
"""Held registers of a synthesized netlist, grouped by hold enable, against one clock gate each."""
import argparse
import glob
import gzip
import heapq
import itertools
import os
import random
import re
import sys
import time
from collections import ChainMap, defaultdict

GATE_CELL = "ICGx1_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
OR_CELL = "OR2x2_ASAP7_75t_R"
NAND_CELL = "NAND2xp33_ASAP7_75t_R"
# The layout buffers every gated clock net at least once (BUFx12, the clock root buffer)
CLOCK_BUFFER_CELL = "BUFx12_ASAP7_75t_R"
PAIR_CANDIDATES = 6
LIBERTY_KEY = re.compile(r'\s*(cell|pin|bus|ff|latch|area|next_state|direction|function|clock_gating_integrated_cell)\b'
                         r'\s*[(:]\s*(?:"([^"]*)"|([^;){]*))')


class InputError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name, self.area, self.sequential = name, None, False
        self.directions, self.inputs, self.functions = {}, [], {}  # functions: output pin -> compiled expression
        self.state = {}  # output pin -> +1 stored value, -1 its complement
        self.data_pin, self.data_sign = None, 1

    def evaluate(self, pin, values, full):
        return eval(self.functions[pin], {"ONE": full}, values) & full


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        state_names = ()
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_KEY.match(line)
                if not match:
                    continue
                key, value = match.group(1), (match.group(2) or match.group(3) or "").strip()
                if key == "cell":
                    cell, pin = cells.setdefault(value, Cell(value)), None
                elif cell is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value
                elif key in ("ff", "latch", "clock_gating_integrated_cell"):
                    cell.sequential = True
                    state_names = tuple(name.strip() for name in value.split(","))
                elif key == "area":
                    cell.area = float(value)
                elif key == "next_state":
                    cell.data_pin, cell.data_sign = value.lstrip("! "), -1 if value.startswith("!") else 1
                elif key == "direction" and pin:
                    cell.directions[pin] = value
                    cell.inputs += [pin] if value == "input" else []
                elif key == "function" and pin:
                    if value in state_names:
                        cell.state[pin] = 1 if value == state_names[0] else -1
                        continue
                    expression = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "(ONE&0)", value))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|]*", expression):
                        raise InputError(f"{path}: the function {value!r} of {cell.name} is not understood")
                    try:
                        cell.functions[pin] = compile(expression, cell.name, "eval")
                    except SyntaxError:
                        raise InputError(f"{path}: the function {value!r} of {cell.name} is not understood")
    return cells


# NETLIST
class Instance:
    def __init__(self, cell, name, line):
        self.cell, self.name, self.line = cell, name, line
        self.pins = {}  # pin -> list of nets


NET = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?|\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+")


def read_netlist(path):
    instances, current, header = [], None, False
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if header:
                header = not text.endswith(");")
            elif not text or re.fullmatch(r"/\*.*\*/|//.*|endmodule", text):
                continue
            elif current is not None and text == ");":
                instances.append(current)
                current = None
            elif current is not None:
                match = re.fullmatch(r"\.(\w+)\(\s*\{?(.*?)\}?\s*\),?", text)
                nets = [net.strip() for net in match.group(2).split(",")] if match else [""]
                if not all(NET.fullmatch(net) for net in nets):
                    raise InputError(f"{path}:{number}: cannot read the pin connection {text!r}")
                current.pins[match.group(1)] = nets
            elif re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?[\w$]+;", text):
                continue
            elif text.startswith("module "):
                header = not text.endswith(");")
            elif re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text):
                cell, name = text.split()[:2]
                current = Instance(cell, name.lstrip("\\"), number)
            else:
                raise InputError(f"{path}:{number}: cannot read the line {text!r}")
    if current is not None or header:
        raise InputError(f"{path}: the file ends inside a statement")
    return instances


# DESIGN
class Design:
    def __init__(self, instances, cells, path, patterns, seed):
        self.cells, self.driver, self.loads = cells, {}, defaultdict(list)
        for instance in instances:
            cell = cells.get(instance.cell)
            if cell is None or cell.area is None:
                raise InputError(f"{path}:{instance.line}: cell {instance.cell} has no area in the Liberty files")
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    raise InputError(f"{path}:{instance.line}: cell {instance.cell} has no pin {pin} in the Liberty files")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

        # combinational cells in topological order
        logic = [instance for instance in instances if self.combinational(instance)]
        pending = {}
        for instance in logic:
            if any(pin not in instance.pins for pin in cells[instance.cell].inputs):
                raise InputError(f"{path}:{instance.line}: {instance.name} has an input left open")
            pending[instance.name] = sum(self.combinational(self.driver.get(instance.pins[pin][0], (None,))[0])
                                         for pin in cells[instance.cell].inputs)
        ready = [instance for instance in logic if pending[instance.name] == 0]
        order, self.rank = [], {}
        while ready:
            instance = ready.pop()
            self.rank[instance.name] = len(order)
            order.append(instance)
            for net in self.outputs(instance):
                for load, _ in self.loads[net]:
                    if load.name in pending:
                        pending[load.name] -= 1
                        if pending[load.name] == 0:
                            ready.append(load)
        if len(order) != len(logic):
            raise InputError(f"{path}: the combinational logic has a loop")

        # random values on every source, then every net
        self.full = (1 << patterns) - 1
        generator = random.Random(seed)
        self.values = {}
        for net in sorted(set(self.driver) | set(self.loads)):
            if "'" in net:
                self.values[net] = self.full if net.endswith("1") else 0
            elif not self.combinational(self.driver.get(net, (None,))[0]):
                self.values[net] = generator.getrandbits(patterns)
        for instance in order:
            self.values.update(self.evaluate(instance, self.values))
        self.forced = {}

    def combinational(self, instance):
        return instance is not None and not self.cells[instance.cell].sequential and bool(self.cells[instance.cell].functions)

    def outputs(self, instance):
        return [instance.pins[pin][0] for pin in self.cells[instance.cell].functions if pin in instance.pins]

    def evaluate(self, instance, values):
        cell = self.cells[instance.cell]
        inputs = {pin: values[instance.pins[pin][0]] for pin in cell.inputs}
        return {instance.pins[pin][0]: cell.evaluate(pin, inputs, self.full) for pin in cell.functions if pin in instance.pins}

    def force(self, held):
        """Nets that change when some nets are held at given values, with their new values."""
        if held not in self.forced:
            changed = {net: self.full if value else 0 for net, value in held}
            merged, queue, done = ChainMap(changed, self.values), [], set()
            for net in [net for net, _ in held if changed[net] != self.values[net]]:
                queue += [(self.rank[load.name], load.name, load) for load, _ in self.loads[net] if load.name in self.rank]
            heapq.heapify(queue)
            while queue:
                _, name, instance = heapq.heappop(queue)
                if name in done:
                    continue
                done.add(name)
                for output, result in self.evaluate(instance, merged).items():
                    if output not in changed and result != self.values[output]:
                        changed[output] = result
                        for load, _ in self.loads[output]:
                            if load.name in self.rank and load.name not in done:
                                heapq.heappush(queue, (self.rank[load.name], load.name, load))
            self.forced[held] = changed
        return self.forced[held]


# HOLD DETECTION
def find_hold(design, flop, depth):
    """The nets closest to D (one, else two) that at fixed values make D the stored value."""
    cell = design.cells[flop.cell]
    stored = {flop.pins[pin][0]: sign * cell.data_sign for pin, sign in cell.state.items() if pin in flop.pins}
    data = flop.pins[cell.data_pin][0]
    cone, distance = [data], {data: 0}
    for net in cone:
        source = design.driver.get(net, (None,))[0]
        if distance[net] < depth and net not in stored and design.combinational(source):
            for pin in design.cells[source.cell].inputs:
                distance.setdefault(source.pins[pin][0], distance[net] + 1)
                cone += [] if source.pins[pin][0] in cone else [source.pins[pin][0]]
    own = [net for net in cone if net in stored]
    if not own:
        return None
    value = design.values[own[0]] if stored[own[0]] > 0 else ~design.values[own[0]] & design.full
    mismatches = []
    for net in [net for net in cone[1:] if net not in stored]:
        for inactive in (0, 1):
            mismatch = design.force(((net, inactive),)).get(data, design.values[data]) ^ value
            if mismatch == 0 and design.values[data] != value:
                return cone, own[0], ((net, inactive),)
            mismatches.append((bin(mismatch).count("1"), distance[net], net, inactive))

    # two selects, tried among the nets that come closest alone
    best = []
    for _, _, net, inactive in sorted(mismatches):
        best += [] if net in [held[0] for held in best] else [(net, inactive)]
    pairs = sorted(itertools.combinations(best[:PAIR_CANDIDATES], 2), key=lambda pair: distance[pair[0][0]] + distance[pair[1][0]])
    for pair in pairs:
        if design.values[data] != value and design.force(tuple(sorted(pair))).get(data, design.values[data]) == value:
            return cone, own[0], tuple(sorted(pair))
    return None


def buffer_sign(design, instance):
    cell = design.cells[instance.cell]
    if len(cell.inputs) != 1 or len(cell.functions) != 1:
        return 0
    return {0b10: 1, 0b01: -1}.get(cell.evaluate(next(iter(cell.functions)), {cell.inputs[0]: 0b10}, 0b11), 0)


def enable_root(design, net, inactive):
    """The select traced back through buffers and inverters, with its value when the flop holds."""
    while buffer_sign(design, design.driver.get(net, (None,))[0] or Instance(GATE_CELL, "", 0)):
        instance = design.driver[net][0]
        inactive ^= buffer_sign(design, instance) < 0
        net = instance.pins[design.cells[instance.cell].inputs[0]][0]
    return net, inactive


def private(design, candidates, allowed):
    """The candidate cells whose outputs feed only each other and the allowed cells."""
    shrunk = True
    while shrunk:
        shrunk = False
        for name, instance in list(candidates.items()):
            if any(load.name not in candidates and load.name not in allowed
                   for net in design.outputs(instance) for load, _ in design.loads[net]):
                del candidates[name]
                shrunk = True
    return candidates


def hold_cells(design, flop, cone, stored_net):
    """Cells on the paths from the stored value to D that feed nothing else."""
    on_path, grew = {stored_net}, True
    while grew:
        grew = False
        for net in cone:
            source = design.driver.get(net, (None,))[0]
            if net not in on_path and design.combinational(source) and any(
                    source.pins[pin][0] in on_path for pin in design.cells[source.cell].inputs):
                on_path.add(net)
                grew = True
    return private(design, {design.driver[net][0].name: design.driver[net][0] for net in on_path - {stored_net}}, {flop.name})


def fanout_tree(design, roots, allowed):
    """Buffers and inverters from the enable roots that drive only the group's own cells."""
    tree, pending = {}, list(roots)
    while pending:
        for load, _ in design.loads[pending.pop()]:
            if load.name not in tree and buffer_sign(design, load):
                tree[load.name] = load
                pending += design.outputs(load)
    return private(design, tree, allowed)


# REPORT
def net_label(design, net, inactive):
    source = design.driver.get(net)
    if source and design.cells[source[0].cell].state:
        net = re.sub(r"\$_\w+$", "", source[0].name) + "/" + source[1]
    return f"{net}={int(inactive)}"


def gate_area(cells, roots):
    """One gate, with the logic that turns the hold condition into an active-high enable."""
    ones = sum(inactive for _, inactive in roots)
    logic = [GATE_CELL, CLOCK_BUFFER_CELL] + [INVERTER_CELL] * ones
    if len(roots) == 2:
        logic = [GATE_CELL, CLOCK_BUFFER_CELL, NAND_CELL] if ones == 2 else logic + [OR_CELL]
    return sum(cells[name].area for name in logic)


def payoff(gate, per_flop):
    return int(gate // per_flop) + 1 if per_flop > 0 else "never"


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    rule = line(["=" * width for width in widths])
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: the ASAP7 slow corner and the macros)")
    parser.add_argument("--tsv")
    parser.add_argument("--bare", action="store_true", help="no title, for inclusion in a section of another document")
    parser.add_argument("--depth", type=int, default=4, help="cells traced back from D")
    parser.add_argument("--patterns", type=int, default=256, help="random patterns of the simulation")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    start = time.time()
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = arguments.liberty or sorted(path for pattern in ("*_RVT_SS_*", "*_LVT_SS_*", "*_SLVT_SS_*", "fakeram*.lib")
                                        for path in glob.glob(os.path.join(library, pattern)))
    try:
        cells = read_liberty(paths)
        for name in (GATE_CELL, INVERTER_CELL, OR_CELL, NAND_CELL):
            if cells.get(name) is None or cells[name].area is None:
                raise InputError(f"cell {name} has no area in the Liberty files")
        instances = read_netlist(arguments.netlist)
        design = Design(instances, cells, arguments.netlist, arguments.patterns, arguments.seed)
        for flop in instances:
            if cells[flop.cell].state and cells[flop.cell].data_pin not in flop.pins:
                raise InputError(f"{arguments.netlist}:{flop.line}: flop {flop.name} has no plain D input")
    except (InputError, OSError) as error:
        sys.exit(f"held_registers: {error}")

    # holds and their groups
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])  # flops, held, mux area, fanout area
    groups = defaultdict(lambda: ({}, {}))  # flops, hold cells
    suffix_only, structure_only = [], []
    for flop in [instance for instance in instances if cells[instance.cell].state]:
        unit = ".".join(flop.name.split(".")[:-1]) or "(top)"
        units[unit][0] += 1
        hold = find_hold(design, flop, arguments.depth)
        if (hold is None) == ("$_DFFE" in flop.name):
            (suffix_only if hold is None else structure_only).append(flop.name)
        if hold is not None:
            roots = tuple(sorted(enable_root(design, net, inactive) for net, inactive in hold[2]))
            groups[(unit, roots)][0][flop.name] = flop
            groups[(unit, roots)][1].update(hold_cells(design, flop, hold[0], hold[1]))
    if not groups:
        sys.exit(f"held_registers: {arguments.netlist}: no held register found")

    # areas and pay-off
    rows = []
    for (unit, roots), (flops, muxes) in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1][0]))):
        mux = sum(cells[instance.cell].area for instance in muxes.values())
        tree = sum(cells[instance.cell].area for instance in fanout_tree(design, [net for net, _ in roots], set(muxes) | set(flops)).values())
        gate = gate_area(cells, roots)
        units[unit][1:] = [units[unit][1] + len(flops), units[unit][2] + mux, units[unit][3] + tree]
        rows.append([unit, " & ".join(net_label(design, *root) for root in roots), len(flops), f"{mux:.4f}", f"{tree:.4f}",
                     f"{gate:.4f}", payoff(gate, mux / len(flops)), payoff(gate, (mux + tree) / len(flops))])
    totals = [[name] + unit[:2] + [f"{unit[2]:.4f}", f"{unit[3]:.4f}"] for name, unit in sorted(units.items())]
    flops, held, mux, tree = (sum(unit[index] for unit in units.values()) for index in range(4))
    totals.append(["all", flops, held, f"{mux:.4f}", f"{tree:.4f}"])
    gate, area = cells[GATE_CELL].area + cells[CLOCK_BUFFER_CELL].area, sum(cells[instance.cell].area for instance in instances)

    print(f".. Generated by scripts/held_registers.py from {arguments.netlist}; do not edit.\n")
    if not arguments.bare:
        print("Held registers\n==============\n")
    print(f"Netlist {arguments.netlist}, {len(instances)} cells, cell area {area:.4f} um2.\n")
    print(f"A flop is held when one net, or else two, within {arguments.depth} cells of D, at fixed values, make D "
          f"the stored value on all of {arguments.patterns} random patterns (seed {arguments.seed}). The enable is that "
          "net traced back through buffers and inverters, given by the value at which the flops hold. Mux area is the "
          "whole area of the cells on the paths from a flop's output to its D that feed nothing else. Fanout area is "
          "the buffers and inverters from the enable that feed only the group. Gate area is one "
          f"{GATE_CELL} and the {CLOCK_BUFFER_CELL} that the layout puts on every gated clock net, with an inverter, OR or NAND where the hold condition is not an active-high enable.\n")
    print(rst_table(["Unit", "Hold when", "Width", "Mux area", "Fanout area", "Gate area", "Pay-off", "With fanout"], rows))
    print(rst_table(["Unit", "Flops", "Held", "Mux area", "Fanout area"], totals))
    print(f"Pay-off width w = floor(g / a) + 1, the smallest width with g < w * a, for a gate of area g and the area a "
          f"removed a flop. With g = {gate:.5f} ({GATE_CELL} and {CLOCK_BUFFER_CELL}) and a = {mux / held:.5f} (mux only) or "
          f"{(mux + tree) / held:.5f} (with fanout), averaged over the {held} held flops: w = {payoff(gate, mux / held)} "
          f"or {payoff(gate, (mux + tree) / held)}.\n")
    print(f"Against the name suffix: {held - len(structure_only)} held flops carry $_DFFE. {len(suffix_only)} flops with "
          f"$_DFFE were not found held ({', '.join(suffix_only[:5]) or 'none'}). {len(structure_only)} held flops have no "
          f"$_DFFE ({', '.join(structure_only[:5]) or 'none'}).\n\nRun time {time.time() - start:.1f} s.")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("kind\tunit\tenable\twidth\tmux_area\tfanout_area\tgate_area\tpayoff\tpayoff_fanout\n")
            handle.writelines("\t".join(["group"] + [str(value) for value in row]) + "\n" for row in rows)
            handle.writelines(f"unit\t{row[0]}\t\t{row[2]}\t{row[3]}\t{row[4]}\t\t\t\n" for row in totals)
            handle.write(f"netlist\t\t\t{held}\t{mux:.4f}\t{tree:.4f}\t{gate:.5f}\t{payoff(gate, mux / held)}\t"
                         f"{payoff(gate, (mux + tree) / held)}\n")


if __name__ == "__main__":
    main()
