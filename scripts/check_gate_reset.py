#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import pathlib
import re
import sys

import netlist
from kit_models import FLAVORS, PHYSICAL_CELLS

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
FLOP = re.compile(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
NEXT_STATE = re.compile(r'\bnext_state\s*:\s*"([^"]*)"')
PHYSICAL = {f"{cell}_ASAP7_75t_{flavor}" for cell in PHYSICAL_CELLS for flavor in FLAVORS}


class CheckError(Exception):
    pass


# LIBERTY FUNCTIONS
class Function:
    def __init__(self, text, variables):
        if not re.fullmatch(r"[\w\s()!*&+|]*", text):
            raise CheckError(f"function '{text}' has an operator that is not read here")
        source = re.sub(r"[*&]", " and ", re.sub(r"[+|]", " or ", text.replace("!", " not ")))
        try:
            function = eval(f"lambda {', '.join(variables)}: {source}", {"__builtins__": {}})
            self.table = {bits: int(bool(function(*bits))) for bits in itertools.product((0, 1), repeat=len(variables))}
        except (SyntaxError, NameError) as error:
            raise CheckError(f"function '{text}' cannot be read over {', '.join(variables)}: {error}")
        self.cache = {}

    # Three values, None for unknown. The result is known when every value of
    # the unknown inputs gives the same one.
    def __call__(self, values):
        if values not in self.cache:
            choices = ((0, 1) if value is None else (value,) for value in values)
            results = {self.table[bits] for bits in itertools.product(*choices)}
            self.cache[values] = results.pop() if len(results) == 1 else None
        return self.cache[values]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs, texts = [], {}
        pins = list(PIN.finditer(body))
        for index, match in enumerate(pins):
            segment = body[match.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
            direction = DIRECTION.search(segment)
            function = FUNCTION.search(segment)
            if direction and direction.group(1) == "input":
                self.inputs.append(match.group(1))
            elif direction and direction.group(1) == "output":
                texts[match.group(1)] = function.group(1) if function else None
        flop = FLOP.search(body)
        self.kind = ("gate" if "clock_gating_integrated_cell" in body else "flop" if flop
                     else "latch" if re.search(r"\blatch\s*\(", body)
                     else "macro" if re.search(r"\bmemory\s*\(", body) else "logic")
        if self.kind == "gate" and not ({"CLK", "ENA", "SE"} <= set(self.inputs) and "GCLK" in texts):
            raise CheckError(f"clock gate {name} lacks one of CLK, ENA, SE and GCLK")
        if self.kind in ("logic", "flop") and None in texts.values():
            raise CheckError(f"cell {name} has an output without a function")
        variables = self.inputs
        if self.kind == "flop":
            next_state = NEXT_STATE.search(flop.group(3))
            if not next_state:
                raise CheckError(f"flop {name} has no next_state")
            self.next_state = Function(next_state.group(1), self.inputs)
            variables = [flop.group(1), flop.group(2)]
        self.outputs = {pin: Function(text, variables) if self.kind in ("logic", "flop") else None
                        for pin, text in texts.items()}

        # Buffers and inverters, which the clock and the reset pass through
        self.follower = None
        if self.kind == "logic" and len(self.inputs) == 1 and len(self.outputs) == 1:
            response = [next(iter(self.outputs.values()))((level,)) for level in (0, 1)]
            if response in ([0, 1], [1, 0]):
                self.follower = (self.inputs[0], response[0])


def read_liberty(folder, wanted):
    paths = sorted(folder.glob("*_SS_*.lib*")) + sorted(folder.glob("fakeram*.lib"))
    if not paths:
        raise CheckError(f"no slow-corner Liberty in {folder}")
    cells = {}
    for path in paths:
        with (gzip.open if path.suffix == ".gz" else open)(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL.finditer(text))
        for index, match in enumerate(starts):
            if match.group(1) in wanted:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[match.group(1)] = Cell(match.group(1), text[match.end():end])
    return cells


# NETLIST
class Design:
    def __init__(self, path, liberty, top="aec_slice", clock="core_clk", reset="core_rst_n",
                 held=("scan_en", "test_mode")):
        try:
            modules = netlist.read_netlists([path])
        except (netlist.NetlistError, OSError) as error:
            raise CheckError(f"{path} cannot be read: {error}")
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        module = modules[top]
        for port in (clock, reset, *held):
            if port not in module.directions:
                raise CheckError(f"{top} has no port {port}")
        alias = {target: source for targets, sources in module.assigns for target, source in zip(targets, sources)}
        self.cells = read_liberty(liberty, {instance.cell for instance in module.instances})
        self.clock = clock

        self.instances, self.drivers, self.fanout = [], {}, {}
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None and instance.cell in PHYSICAL and not instance.connections:
                continue
            if cell is None:
                raise CheckError(f"instance {instance.name} is of cell {instance.cell}, which the Liberty lacks")
            instance.pins = {}
            for pin, bits in instance.connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"instance {instance.name} connects pin {pin}, which {cell.name} lacks")
                if len(bits) != 1:
                    continue
                net = bits[0]
                while net in alias:
                    net = alias[net]
                instance.pins[pin] = net
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers, {self.drivers[net][0].name} and {instance.name}")
                    self.drivers[net] = (instance, pin)
                elif cell.kind == "logic":
                    self.fanout.setdefault(net, []).append(instance)
            self.instances.append(instance)
        self.flops, self.gates, self.logic = ([item for item in self.instances if self.cells[item.cell].kind == kind]
                                              for kind in ("flop", "gate", "logic"))
        if not self.flops:
            raise CheckError(f"{path} has no flops")

        # RESET SIMULATION
        # The synchronized reset is the flop that registers the reset port, active low
        values = {"1'b0": 0, "1'b1": 1, **{port: 0 for port in held}}
        self.free = self.simulate(dict(values))
        self.reset_flops = []
        for flop in self.flops:
            gates, parity, problem = self.walk(flop.pins.get("D"), reset)
            if problem or gates:
                continue
            cell = self.cells[flop.cell]
            state = self.next_state(flop, {}, parity)
            if state is None:
                raise CheckError(f"reset register {flop.name} takes no known state in reset")
            for pin, function in cell.outputs.items():
                if pin in flop.pins:
                    values[flop.pins[pin]] = function((state, 1 - state))
            self.reset_flops.append(flop)
        if not self.reset_flops:
            raise CheckError(f"no flop registers the port {reset}")
        self.values = self.simulate(values)

    def simulate(self, values):
        pending = list(self.logic)
        while pending:
            instance = pending.pop()
            cell = self.cells[instance.cell]
            inputs = tuple(values.get(instance.pins.get(pin)) for pin in cell.inputs)
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is not None and net not in values:
                    result = function(inputs)
                    if result is not None:
                        values[net] = result
                        pending.extend(self.fanout.get(net, []))
        return values

    # The functional next state, with scan off
    def next_state(self, flop, values, data=None):
        cell = self.cells[flop.cell]
        inputs = {pin: values.get(net) for pin, net in flop.pins.items()}
        inputs.update(SE=0, **({} if data is None else {"D": data}))
        return cell.next_state(tuple(inputs.get(pin) for pin in cell.inputs))

    # Back from a net through buffers, inverters and clock gates
    def walk(self, net, end):
        gates, parity = [], 0
        for _ in range(len(self.drivers)):
            if net == end:
                return gates, parity, None
            instance, pin = self.drivers.get(net, (None, None))
            cell = instance and self.cells[instance.cell]
            if cell and cell.kind == "gate" and pin == "GCLK":
                gates.append(instance)
                net = instance.pins.get("CLK")
            elif cell and cell.follower:
                net, parity = instance.pins.get(cell.follower[0]), parity ^ cell.follower[1]
            else:
                driver = f", driven by {instance.name} ({instance.cell})" if instance else ""
                return gates, parity, f"stops at net {net}{driver}"
        return gates, parity, "loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level slice netlist")
    parser.add_argument("--liberty", help="folder of the ASAP7 NLDM Liberty, by default under FLOW_HOME")
    arguments = parser.parse_args()

    if not arguments.liberty and "FLOW_HOME" not in os.environ:
        parser.error("give --liberty or set FLOW_HOME")
    liberty = arguments.liberty or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    try:
        design = Design(arguments.netlist, pathlib.Path(liberty))
    except CheckError as error:
        print(f"check_gate_reset: {arguments.netlist} FAILED, {error}")
        return 2

    # CLOCK PATHS
    # A flop whose next state is known with the reset register unknown too has
    # a constant D and no reset of its own. It is not counted as reset-driven.
    failures, reset_driven, constant = 0, 0, set()
    behind, reset_behind, stopped = {}, {}, {}
    for flop in design.flops:
        is_constant = design.next_state(flop, design.free) is not None
        is_reset = not is_constant and design.next_state(flop, design.values) is not None
        reset_driven += is_reset
        if is_constant:
            constant.add(flop.name)
        gates, _, problem = design.walk(flop.pins.get("CLK"), design.clock)
        if problem:
            stopped.setdefault(problem, []).append(flop.name)
        for gate in gates:
            behind.setdefault(gate.name, set()).add(flop.name)
            if is_reset:
                reset_behind.setdefault(gate.name, []).append(flop.name)

    for problem, flops in stopped.items():
        failures += 1
        more = f", as for {len(flops) - 1} more flops" if len(flops) > 1 else ""
        print(f"FAIL {flops[0]}: the clock path {problem} before reaching {design.clock}{more}")

    # GATES
    forced, shut, shut_flops = 0, 0, set()
    for gate in design.gates:
        enable = gate.pins.get("ENA")
        flops = reset_behind.get(gate.name, [])
        if design.values.get(enable) == 1:
            forced += 1
        elif flops:
            failures += 1
            print(f"FAIL {gate.name}: enable {enable} is not forced to 1 by reset, yet {len(flops)} reset-driven flops "
                  f"sit behind the gate, first {flops[0]}")
        else:
            shut += 1
            shut_flops |= behind.get(gate.name, set())

    print(f"reset register: {', '.join(flop.name for flop in design.reset_flops)}")
    print(f"flops: {len(design.flops)}, reset-driven {reset_driven}, constant {len(constant)}")
    print(f"clock gates: {len(design.gates)}, forced open by reset {forced}, "
          f"not forced open {len(design.gates) - forced}")
    print(f"gates not forced open without reset-driven flops: {shut}, {len(shut_flops)} flops behind them "
          f"({len(shut_flops & constant)} constant)")
    print(f"failures: {failures}")
    print(f"check_gate_reset: {arguments.netlist} {'passed' if failures == 0 else 'FAILED'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
