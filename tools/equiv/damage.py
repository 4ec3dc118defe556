#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one gate changed into another of the same pins.")
    parser.add_argument("--cell", default="AND2x2", help="kit cell to change, without its flavor suffix")
    parser.add_argument("--into", default="OR2x2", help="cell that takes its place, with the same pins")
    parser.add_argument("--occurrence", type=int, default=1, help="which instance of the cell, in file order")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(_\w+)?\s+(\S+)\s*\(")
    count = 0
    changed = None
    lines = []
    with open(args.source) as stream:
        for line in stream:
            match = instance.match(line) if changed is None else None
            if match:
                count += 1
                if count == args.occurrence:
                    suffix = match.group(2) or ""
                    line = match.group(1) + args.into + line[match.end(1) + len(args.cell):]
                    changed = (match.group(3), args.cell + suffix, args.into + suffix)
            lines.append(line)
    if changed is None:
        sys.exit(f"damage: fewer than {args.occurrence} instances of {args.cell}")

    with open(args.target, "w") as stream:
        stream.writelines(lines)
    print(f"damage: instance {changed[0]} changed from {changed[1]} into {changed[2]}")


if __name__ == "__main__":
    main()
