#!/usr/bin/env python3
import argparse
import json


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the equivalence job of one level.")
    parser.add_argument("--design", required=True, help="design description, for the top and its clocks")
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, NAME=VALUE")
    parser.add_argument("--golden-netlist", help="netlist that takes the place of the reference, below the check folder")
    parser.add_argument("--hints", action="append", default=[], help="folder of synthesis stages, below the check folder (repeat)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    parser.add_argument("--output", "-o", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    held = dict(item.split("=", 1) for item in args.hold)

    if args.golden_netlist:
        lines = ["input_paths:", f"  - '{args.golden_netlist}'", "  - 'in/netlist.v'"]
    else:
        lines = ["input_paths:", "  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/netlist.v', 'in/ref.v.boxes']"]
    lines += [
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files:",
    ]
    lines += [f"  - '{library}'" for library in args.libraries]

    # CLAIM
    # Registers are free, because synthesis drops registers that nothing reads and joins equal ones,
    # which a one-to-one pairing refuses
    lines += [
        "mode: replace",
        "golden_x: free",
    ]
    if not args.golden_netlist:
        lines.append("coarse_cells: true")
    lines.append(f"clock: {quoted(clocks)}")
    # With several clocks the control rule is turned off, and crossings are left to the sign-off crossing check
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")

    # SEARCH
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
