#!/usr/bin/env python3
import argparse
import re
import sys


def module_span(text, top):
    header = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        sys.exit(f"copy_netlist: module {top} not found")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"copy_netlist: module {top} has no endmodule")
    return header, end


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist without its empty instances and with some output ports turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port to take off (repeat)")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    header, end = module_span(text, args.top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"copy_netlist: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    new_header = header.group(0).replace(header.group(1), ", ".join(kept))

    body = text[header.end():end]

    # Taps and other cells without signal pins are written with no connections
    empty = re.compile(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
    body, dropped = empty.subn("", body)

    for port in args.port:
        declaration = re.compile(r"^([ \t]*)output\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        found = declaration.search(body)
        if found is None:
            sys.exit(f"copy_netlist: no plain output declaration of {port}")
        # The port's net stays as a wire, so that the cell that drove it still connects
        wire = re.compile(r"^\s*wire\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            replacement = ""
        else:
            width = f" {found.group(2)}" if found.group(2) else ""
            replacement = f"{found.group(1)}wire{width} {port};\n"
        body = body[:found.start()] + replacement + body[found.end():]

    with open(args.target, "w") as stream:
        stream.write(text[:header.start()] + new_header + body + text[end:])
    removed = ", ".join(args.port) if args.port else "no port"
    print(f"copy_netlist: {args.target} without {dropped} empty instances and {removed}")


if __name__ == "__main__":
    main()
