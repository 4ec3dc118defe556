#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

import netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
LATCH_CELLS = re.compile(r"^(DLL|DHL)")
CLOCK_GATES = re.compile(r"^ICG")
FILE_COLUMNS = ("level", "chain", "element", "kind", "instance", "cell", "pin", "clock", "inverted")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        self.clocks = {}
        self.segments = {}

    def net_loads(self, module):
        if module.name not in self.loads:
            loads = defaultdict(list)
            for instance in module.instances:
                cell_module = self.modules.get(instance.cell)
                for pin in instance.connections:
                    for pin_bit, net in netlist.pin_bits(instance, pin, cell_module):
                        if cell_module is not None:
                            if cell_module.directions.get(re.sub(r"\[\d+\]$", "", pin_bit)) != "input":
                                continue
                        elif pin in OUTPUT_PINS:
                            continue
                        loads[net].append((instance, pin_bit))
            for target, source in module.assigns:
                for target_bit, source_bit in zip(target, source):
                    loads[source_bit].append((None, target_bit))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def net_drivers(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                cell_module = self.modules.get(instance.cell)
                for pin in instance.connections:
                    for pin_bit, net in netlist.pin_bits(instance, pin, cell_module):
                        if cell_module is not None:
                            if cell_module.directions.get(re.sub(r"\[\d+\]$", "", pin_bit)) == "output":
                                drivers[net] = (instance, pin_bit)
                        elif pin in OUTPUT_PINS:
                            drivers[net] = (instance, pin_bit)
            for target, source in module.assigns:
                for target_bit, source_bit in zip(target, source):
                    drivers[target_bit] = (None, source_bit)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    # The clock input port that reaches a net through the clock tree and its gates
    def clock_port(self, module, net):
        key = (module.name, net)
        if key in self.clocks:
            return self.clocks[key]
        drivers = self.net_drivers(module)
        inputs = set(module.port_bits("input"))
        current = net
        for _ in range(200):
            if current in inputs:
                break
            instance, pin = drivers.get(current, (None, None))
            if pin is None:
                raise ChainError(f"{module.name}: clock net {net} has no driver")
            if instance is None:
                current = pin
            elif PASS_CELLS.match(instance.cell):
                current = single(instance, "A")
            elif CLOCK_GATES.match(instance.cell):
                current = single(instance, "CLK")
            else:
                raise ChainError(f"{module.name}: clock net {net} comes from {instance.name} ({instance.cell})")
        else:
            raise ChainError(f"{module.name}: clock net {net} does not reach a port")
        self.clocks[key] = current
        return current

    # The next element of a chain after a net, through buffers, inverters and
    # assignments. Returns (kind, instance, pin, inversions on the way), or the
    # output port that the net reaches.
    def next_element(self, module, net):
        loads = self.net_loads(module)
        outputs = set(module.port_bits("output"))
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", None, current, inversions))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    pending.append((pin, inversions))
                    continue
                cell = instance.cell
                if cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions))
                elif pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif pin == "D" and LATCH_CELLS.match(cell):
                    found.append(("latch", instance, pin, inversions))
                elif pin == "A" and PASS_CELLS.match(cell):
                    output = instance.connections.get("Y", [])
                    if output:
                        pending.append((output[0], inversions + bool(INVERTING_CELLS.match(cell))))
        elements = [entry for entry in found if entry[0] != "port"]
        if len(elements) > 1:
            names = ", ".join(f"{entry[1].name}/{entry[2]}" for entry in elements[:4])
            raise ChainError(f"{module.name}: net {net} feeds more than one chain element ({names})")
        if elements:
            return elements[0]
        if found:
            return found[0]
        return None

    # Walks a chain from an input port bit to the output port bit it ends on
    def segment(self, module, input_bit):
        key = (module.name, input_bit)
        if key in self.segments:
            return self.segments[key]
        result = {"flops": 0, "latches": 0, "inversions": 0, "blocks": [], "end": None,
                  "elements": [("port", input_bit, "-", "-", "-", 0)]}
        net = input_bit
        visited = set()
        while True:
            element = self.next_element(module, net)
            if element is None:
                raise ChainError(f"{module.name}: the chain from {input_bit} stops at net {net}, "
                                 f"after {result['flops']} flops")
            kind, instance, pin, inversions = element
            result["inversions"] += inversions
            if kind == "port":
                result["end"] = pin
                result["elements"].append(("port", pin, "-", "-", "-", result["inversions"] % 2))
                break
            if instance.name in visited:
                raise ChainError(f"{module.name}: the chain from {input_bit} loops at {instance.name}")
            visited.add(instance.name)
            clock = "-" if kind == "block" else self.clock_port(module, single(instance, "CLK"))
            result["elements"].append((kind, instance.name, instance.cell, pin, clock, result["inversions"] % 2))
            if kind == "flop":
                result["flops"] += 1
                result["inversions"] += 1
                net = single(instance, "QN")
            elif kind == "latch":
                result["latches"] += 1
                net = single(instance, "Q")
            else:
                inner = self.segment(self.modules[instance.cell], pin)
                result["flops"] += inner["flops"]
                result["latches"] += inner["latches"]
                result["inversions"] += inner["inversions"]
                result["blocks"].append(instance.name)
                outputs = dict(netlist.pin_bits(instance, "scan_out", self.modules[instance.cell]))
                if inner["end"] not in outputs:
                    raise ChainError(f"{instance.name}: chain {pin} ends on {inner['end']}, which is not connected")
                net = outputs[inner["end"]]
        self.segments[key] = result
        return result


def single(instance, pin):
    bits = instance.connections.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{instance.name}: pin {pin} is not connected")
    return bits[0]


def scan_flop_count(modules, module):
    count = 0
    for instance in module.instances:
        if instance.cell in modules:
            count += scan_flop_count(modules, modules[instance.cell])
        elif "SI" in instance.connections:
            count += 1
    return count


# CHAIN FILE

def write_chain_file(path, top, netlists, tracer, chains):
    levels = []
    for chain in chains:
        for module_name, input_bit in chain_segments(tracer, top, chain["index"]):
            if (module_name, input_bit) not in levels:
                levels.append((module_name, input_bit))
    levels.sort(key=lambda entry: (entry[0] == top, entry[0], bit_index(entry[1])))
    with open(path, "w") as handle:
        handle.write("# Scan chains of the routed netlists, generated by scripts/scan_chains.py (make scan-chain-file)\n")
        # The levels, not the files, so that the ECO's top and the top it was laid into share the file
        modules = sorted({module_name for module_name, _ in levels})
        handle.write(f"# from the routed netlists of {' and '.join(modules)}. Do not edit.\n")
        handle.write("# " + " ".join(FILE_COLUMNS) + "\n")
        for module_name, input_bit in levels:
            segment = tracer.segments[(module_name, input_bit)]
            for element, entry in enumerate(segment["elements"]):
                handle.write(" ".join([module_name, str(bit_index(input_bit)), str(element)]
                                      + [str(field) for field in entry]) + "\n")


def chain_segments(tracer, module_name, index):
    found = [(module_name, f"scan_in[{index}]")]
    for kind, name, cell, pin, clock, inverted in tracer.segments[found[0]]["elements"]:
        if kind == "block":
            found += chain_segments(tracer, cell, bit_index(pin))
    return found


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def read_chain_file(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != len(FILE_COLUMNS) or not fields[1].isdigit() or not fields[2].isdigit() \
                    or fields[8] not in ("0", "1"):
                raise ChainError(f"{path}, line {number}: unreadable: {line.strip()}")
            level, chain, element = fields[0], int(fields[1]), int(fields[2])
            if element != len(chains[(level, chain)]):
                raise ChainError(f"{path}, line {number}: element {element} of {level} chain {chain} "
                                 f"follows element {len(chains[(level, chain)]) - 1}")
            chains[(level, chain)].append(tuple(fields[3:8]) + (int(fields[8]),))
    return chains


def file_length(chains, level, index):
    key = (level, index)
    if key not in chains:
        raise ChainError(f"the chain file has no chain {index} of {level}")
    flops = 0
    for kind, name, cell, pin, clock, inverted in chains[key]:
        if kind == "flop":
            flops += 1
        elif kind == "block":
            flops += file_length(chains, cell, bit_index(pin))
    return flops


def describe(entry):
    kind, name, cell, pin, clock, inverted = entry
    notes = [clock] if clock != "-" else []
    notes += ["inverted"] if inverted else []
    return f"{kind} {name}" + (f" ({', '.join(notes)})" if notes else "")


# Every segment of a traced chain against the file, element by element
def compare_chain(tracer, chains, top, index):
    faults = []
    for level, input_bit in chain_segments(tracer, top, index):
        traced = tracer.segments[(level, input_bit)]["elements"]
        listed = chains.get((level, bit_index(input_bit)), [])
        for element in range(max(len(traced), len(listed))):
            mine = traced[element] if element < len(traced) else None
            theirs = listed[element] if element < len(listed) else None
            if mine != theirs:
                faults.append(f"{level} element {element} is "
                              + (describe(mine) if mine else "past the end") + " in the netlist, "
                              + (describe(theirs) if theirs else "past the end") + " in the chain file")
                break
        flops = sum(entry[0] == "flop" for entry in traced)
        listed_flops = sum(entry[0] == "flop" for entry in listed)
        if flops != listed_flops:
            faults.append(f"{level} has {flops} flops in the netlist, {listed_flops} in the chain file")
    return faults


# ORDER PROBES
# The bench reads the output of every flop that the chain file lists, at the
# place that the file gives it, so the simulation sees the order itself

def order_probes(chains, level, index, prefix=""):
    probes = []
    for kind, name, cell, pin, clock, inverted in chains[(level, index)]:
        if kind == "flop":
            probes.append((prefix + "\\" + name + " ", inverted))
        elif kind == "block":
            for path, inner in order_probes(chains, cell, bit_index(pin), f"{prefix}{name}."):
                probes.append((path, inverted ^ inner))
    return probes


def write_probes(folder, bench, chains, level, indices):
    count = 0
    with open(f"{folder}/scan_order.svh", "w") as wires, open(f"{folder}/scan_order.hex", "w") as table:
        lines = []
        for index in indices:
            for position, (path, inverted) in enumerate(order_probes(chains, level, index), 1):
                lines.append(f"assign order_state[{count}] = {bench}.dut.{path}.QN;")
                table.write(f"{index << 24 | inverted << 20 | position:08x}\n")
                count += 1
        wires.write("// Generated by scripts/scan_chains.py from the chain file for one run\n")
        wires.write(f"localparam int ORDER_PROBES = {count};\n")
        wires.write("wire [ORDER_PROBES-1:0] order_state;\n")
        wires.write("\n".join(lines) + "\n")
    return count


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--write", help="write the traced chains as a chain file")
    parser.add_argument("--chain-file", help="compare the traced chains with this chain file, which gives the "
                        "lengths and inversions of the plusargs")
    parser.add_argument("--plusargs", help="write the chains as simulator plusargs")
    parser.add_argument("--probes", help="folder for the order probes of the chain file's flops")
    parser.add_argument("--bench", help="top module of the bench that the probes are seen from")
    parser.add_argument("--json", help="write the chains as JSON")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = netlist.read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: module {arguments.top} is not in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    tracer = Tracer(modules)

    chains = []
    failures = 0
    for index in range(arguments.chains):
        input_bit = f"scan_in[{index}]"
        try:
            chain = tracer.segment(top, input_bit)
        except ChainError as error:
            print(f"FAIL chain {index}: {error}")
            failures += 1
            continue
        if chain["end"] != f"scan_out[{index}]":
            print(f"FAIL chain {index}: runs from {input_bit} to {chain['end']}")
            failures += 1
            continue
        chain = dict(chain, index=index, invert=chain["inversions"] % 2)
        chains.append(chain)
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {index}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{'inverting' if chain['invert'] else 'not inverting'}{through}")

    in_chains = sum(chain["flops"] for chain in chains)
    print(f"scan flops: {in_chains} in chains of {scan_flop_count(modules, top)} in the netlist")

    if arguments.write:
        if failures:
            sys.exit(f"scan_chains: {arguments.write} not written, {failures} chains failed")
        write_chain_file(arguments.write, arguments.top, arguments.netlists, tracer, chains)
        print(f"scan_chains: {arguments.write} written")

    traced = failures == 0
    listed = None
    if arguments.chain_file:
        try:
            listed = read_chain_file(arguments.chain_file)
            for chain in chains:
                faults = compare_chain(tracer, listed, arguments.top, chain["index"])
                for fault in faults:
                    print(f"FAIL chain {chain['index']}: {fault}")
                failures += bool(faults)
                chain["flops"] = file_length(listed, arguments.top, chain["index"])
                chain["invert"] = listed[(arguments.top, chain["index"])][-1][5]
        except (ChainError, OSError) as error:
            print(f"FAIL chain file: {error}")
            failures += 1
            listed = None
        if not failures:
            print(f"chain file: {arguments.chain_file} matches the netlist in order and length")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"top": arguments.top, "netlists": arguments.netlists,
                       "chains": [{key: value for key, value in chain.items() if key != "elements"}
                                  for chain in chains]}, handle, indent=1)
    # A file that differs from the netlist is still simulated, so that the
    # bench shows what the difference does
    if arguments.plusargs and traced and (listed is not None or not arguments.chain_file):
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+length_{chain['index']}={chain['flops']}\n")
                handle.write(f"+invert_{chain['index']}={chain['invert']}\n")
            if arguments.probes and listed is not None:
                count = write_probes(arguments.probes, arguments.bench, listed, arguments.top,
                                     [chain["index"] for chain in chains])
                handle.write(f"+define+SCAN_ORDER\n+incdir+{arguments.probes}\n")
                handle.write(f"+order_file={arguments.probes}/scan_order.hex\n")
                print(f"order probes: {count} flops of {arguments.chain_file}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
