#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
from scan_chains import OUTPUT_PINS, PASS_CELLS, Tracer


def instance_text_span(text, name):
    reference = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
    match = re.search(r"\s" + reference + r"\s*\(", text)
    if not match:
        raise SystemExit(f"plant_fault: instance {name} not found in the netlist text")
    end = text.index(");", match.end())
    return match.end(), end


def reconnect(text, instance, pin, net):
    start, end = instance_text_span(text, instance.name)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"plant_fault: {instance.name} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def net_text(net):
    if net.startswith("1'b"):
        return net
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net)
    return net if plain else "\\" + net + " "


# A scan flop of the chain that loads its functional input in shift
def scan_enable_fault(modules, top, chain, position):
    tracer = Tracer(modules)
    net = f"scan_in[{chain}]"
    count = 0
    while True:
        element = tracer.next_element(top, net)
        if element is None or element[0] == "port":
            raise SystemExit(f"plant_fault: chain {chain} has fewer than {position} flops")
        kind, instance = element[0], element[1]
        if kind == "flop":
            count += 1
            if count == position:
                return instance, "SE", "1'b0"
            net = instance.connections["QN"][0]
        elif kind == "latch":
            net = instance.connections["Q"][0]
        else:
            raise SystemExit("plant_fault: a scan enable fault is planted in one level only")


# The register behind an output port that no longer sees reset: its input is
# its own output, so it holds whatever it powered up with
def lost_reset_fault(top, port):
    drivers = {}
    for instance in top.instances:
        for pin in OUTPUT_PINS:
            for net in instance.connections.get(pin, []):
                drivers[net] = (instance, pin)
    net = port
    for _ in range(32):
        if net not in drivers:
            raise SystemExit(f"plant_fault: nothing drives {net}")
        instance, pin = drivers[net]
        if "CLK" in instance.connections and "D" in instance.connections:
            return instance, "D", net
        if PASS_CELLS.match(instance.cell) and "A" in instance.connections:
            net = instance.connections["A"][0]
            continue
        raise SystemExit(f"plant_fault: {port} is driven through {instance.cell} {instance.name}, not a register")
    raise SystemExit(f"plant_fault: no register found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, help="file with one fault: scan-enable CHAIN POSITION or lost-reset PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.fault) as handle:
        words = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(words) != 1:
        sys.exit(f"plant_fault: {arguments.fault} must hold exactly one fault")
    kind, *values = words[0]

    modules = netlist.read_netlists([arguments.netlist])
    top = modules[arguments.top]
    if kind == "scan-enable" and len(values) == 2:
        instance, pin, net = scan_enable_fault(modules, top, int(values[0]), int(values[1]))
    elif kind == "lost-reset" and len(values) == 1:
        instance, pin, net = lost_reset_fault(top, values[0])
    else:
        sys.exit(f"plant_fault: unknown fault '{' '.join(words[0])}'")

    with open(arguments.netlist) as handle:
        text = handle.read()
    text = reconnect(text, instance, pin, net_text(net))
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"plant_fault: {instance.name} ({instance.cell}) pin {pin} now on {net}, written to {arguments.output}")


if __name__ == "__main__":
    main()
