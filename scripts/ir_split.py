#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# The drop at a node is a sum over the grid's resistors, and with the supply
# and the loads fixed it scales with every resistance at once. So each layer's
# share is its resistance times the drop's slope against it (Euler's theorem),
# taken here from a run with that layer 1% more resistive.
GROUPS = [
    ("M1-M5, V0-V5", "M1 V1 M2 V2 M3 V3 M4 V4 M5 V5"),
    ("M6", "M6"),
    ("V6", "V6"),
    ("M7", "M7"),
    ("V7", "V7"),
    ("M8", "M8"),
    ("V8", "V8"),
    ("M9", "M9"),
]
STEP = 0.01


def run(command, out, net, scale):
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, OUT=out, NET=net, SCALE=" ".join(f"{layer} {1 + STEP}" for layer in scale.split()))
    with open(os.path.join(out, "log"), "w") as log:
        status = subprocess.run(command + ["scripts/ir_split.tcl"], env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    drops = {}
    path = os.path.join(out, f"{net}.slices.txt")
    if status != 0 or not os.path.exists(path):
        raise SystemExit(f"ir_split: FAILED, run in {out} ended with status {status}")
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"ir_split: FAILED, unparsed line in {path}: {line.strip()}")
        drops[fields[0]] = float(fields[1])
    if len(drops) != 8:
        raise SystemExit(f"ir_split: FAILED, {path} gives {len(drops)} slices, not 8")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Split the drop at each slice of the top by layer")
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()
    runs = [("base", "")] + GROUPS
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run(args.command, os.path.join(args.out, args.net, str(runs.index(item))), args.net, item[1]), runs))
    base = results[0]
    slices = sorted(base)
    lines = [f"drop of {args.net} at each slice (mV), and each layer's share from a run with that layer {STEP:.0%} more resistive"]
    lines.append("layer          " + " ".join(f"{name:>9}" for name in slices))
    lines.append("drop           " + " ".join(f"{base[name]:9.3f}" for name in slices))
    shares = {name: 0.0 for name in slices}
    for (label, _), drops in zip(GROUPS, results[1:]):
        row = {name: (drops[name] - base[name]) / STEP for name in slices}
        for name in slices:
            shares[name] += row[name]
        lines.append(f"{label:<14} " + " ".join(f"{row[name]:9.2f}" for name in slices))
    lines.append("sum of shares  " + " ".join(f"{shares[name]:9.2f}" for name in slices))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, f"{args.net}.split.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    # The shares must add up to the drop, or a run was not linear or not read
    worst = max(slices, key=lambda name: base[name])
    if abs(shares[worst] - base[worst]) > 0.03 * base[worst]:
        print(f"ir_split: FAILED, the shares at {worst} add up to {shares[worst]:.2f} mV against {base[worst]:.2f} mV")
        return 1
    print(f"ir_split: {args.net} worst {worst} {base[worst]:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
