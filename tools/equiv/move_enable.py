#!/usr/bin/env python3
import argparse
import re
import sys


def gate_span(text, name):
    start = re.search(r"^\s*ICG\w*\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"move_enable: no clock gate {name}")
    end = text.find(");", start.end())
    return start.start(), end


def enable_net(text, span):
    found = re.search(r"\.ENA\s*\(\s*([^)]*?)\s*\)", text[span[0]:span[1]])
    if found is None:
        sys.exit("move_enable: clock gate without an ENA connection")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one clock gate's enable taken from another gate, so that its bank loads in the wrong cycles.")
    parser.add_argument("--gate", required=True, help="instance of the clock gate to change")
    parser.add_argument("--like", required=True, help="instance of the clock gate whose enable it takes")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()

    donor = enable_net(text, gate_span(text, args.like)).group(1)
    span = gate_span(text, args.gate)
    own = enable_net(text, span)
    if own.group(1) == donor:
        sys.exit(f"move_enable: {args.gate} and {args.like} already share the enable {donor}")

    start = span[0] + own.start(1)
    end = span[0] + own.end(1)
    with open(args.target, "w") as stream:
        stream.write(text[:start] + donor + text[end:])
    print(f"move_enable: {args.gate} enabled by {donor} of {args.like} instead of {own.group(1)}")


if __name__ == "__main__":
    main()
