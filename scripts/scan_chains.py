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


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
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
        result = {"flops": 0, "latches": 0, "inversions": 0, "blocks": [], "end": None}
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
                break
            if instance.name in visited:
                raise ChainError(f"{module.name}: the chain from {input_bit} loops at {instance.name}")
            visited.add(instance.name)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", help="write the chains as simulator plusargs")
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
        chain["index"] = index
        chain["invert"] = chain["inversions"] % 2
        chains.append(chain)
        through = f", through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {index}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{'inverting' if chain['invert'] else 'not inverting'}{through}")

    in_chains = sum(chain["flops"] for chain in chains)
    print(f"scan flops: {in_chains} in chains of {scan_flop_count(modules, top)} in the netlist")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"top": arguments.top, "netlists": arguments.netlists, "chains": chains}, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+length_{chain['index']}={chain['flops']}\n")
                handle.write(f"+invert_{chain['index']}={chain['invert']}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
