#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import check_gate_reset


def is_or(cell):
    if cell.kind != "logic" or len(cell.inputs) != 2 or len(cell.outputs) != 1:
        return False
    table = next(iter(cell.outputs.values())).table
    return all(value == any(bits) for bits, value in table.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--gate-file", required=True, help="file that receives the rewired gate's name")
    arguments = parser.parse_args()

    try:
        design = check_gate_reset.Design(arguments.netlist, pathlib.Path(arguments.liberty))
    except check_gate_reset.CheckError as error:
        sys.exit(f"rewire_enable: {error}")

    # The first gate by name whose enable is a two-input OR with one input held at 1 in reset
    for gate in sorted(design.gates, key=lambda item: item.name):
        enable = gate.pins.get("ENA")
        instance, _ = design.drivers.get(enable, (None, None))
        if instance is None or not is_or(design.cells[instance.cell]):
            continue
        inputs = [instance.pins.get(pin) for pin in design.cells[instance.cell].inputs]
        levels = [design.values.get(net) for net in inputs]
        if 1 in levels and None in levels:
            plain = inputs[levels.index(None)]
            break
    else:
        sys.exit(f"rewire_enable: no clock gate of {arguments.netlist} has its enable on an OR with the reset")

    text = pathlib.Path(arguments.netlist).read_text()
    pattern = re.compile(r"(?<=\s)(\\?" + re.escape(gate.name) + r"\s+\([^;]*?\.ENA\s*\()\s*([^)]*?)\s*\)")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"rewire_enable: {len(matches)} instances named {gate.name} with an ENA pin in {arguments.netlist}")
    written = plain if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", plain) else f"\\{plain} "
    match = matches[0]
    text = text[:match.start()] + match.group(1) + written + ")" + text[match.end():]

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)
    pathlib.Path(arguments.gate_file).write_text(gate.name + "\n")
    print(f"rewire_enable: {gate.name} enable {enable} rewired to {plain}, "
          f"the input of {instance.name} ({instance.cell}) that reset does not hold")


if __name__ == "__main__":
    main()
