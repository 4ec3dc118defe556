#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import ChainError, bit_index, file_length, read_chain_file

DOMAINS = ("tck", "cfg_clk", "core_clk")
MARKER = re.compile(r"^\.\. generated (\S+) begins$")


def count(value):
    return f"{value:,}"


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    body = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, body[0], rule] + body[1:] + [rule]


def levels_and_indices(chains):
    indices = sorted({index for level, index in chains if level == "aec_top"})
    if not indices:
        raise ChainError("the chain file has no chain of aec_top")
    return indices


# TABLES

def chain_table(chains):
    rows = [("chain", "in", "out", "top flops", "then slices", "slice flops", "whole chain", "latches",
             "out inverted")]
    for index in levels_and_indices(chains):
        top = chains[("aec_top", index)]
        slice_flops = file_length(chains, "aec_slice", index)
        latches = sum(entry[0] == "latch" for entry in top)
        slices = []
        for entry in top:
            if entry[0] == "block":
                latches += sum(inner[0] == "latch" for inner in chains[(entry[2], bit_index(entry[3]))])
                slices.append(re.sub(r"\D", "", entry[1]))
        rows.append((str(index), top[0][1], top[-1][1], count(sum(entry[0] == "flop" for entry in top)),
                     " ".join(slices), count(slice_flops), count(file_length(chains, "aec_top", index)),
                     str(latches), "yes" if top[-1][5] else "no"))
    return simple_table(rows)


def balance_table(chains):
    rows = [("level", "scan flops", "mean chain", "largest deviation")]
    for level in ("aec_slice", "aec_top"):
        lengths = [sum(entry[0] == "flop" for entry in elements)
                   for (name, index), elements in sorted(chains.items()) if name == level]
        mean = sum(lengths) / len(lengths)
        deviation = max(abs(length - mean) for length in lengths) / mean
        rows.append((level, count(sum(lengths)), f"{mean:,.2f}", f"{100 * deviation:.2f}%"))
    return simple_table(rows)


def domain_table(chains):
    rows = [("segment",) + DOMAINS + ("order",)]
    for index in levels_and_indices(chains):
        flops = [entry for entry in chains[("aec_top", index)] if entry[0] == "flop"]
        runs = []
        for entry in flops:
            if not runs or runs[-1] != entry[4]:
                runs.append(entry[4])
        rows.append((str(index),) + tuple(count(sum(entry[4] == domain for entry in flops)) for domain in DOMAINS)
                    + (", ".join(runs),))
    return simple_table(rows)


def latch_table(chains):
    rows = [("level", "chain", "element", "instance", "clock", "hands on to")]
    for (level, index), elements in sorted(chains.items(), key=lambda item: (item[0][0] != "aec_slice", item[0])):
        for position, entry in enumerate(elements):
            if entry[0] == "latch":
                after = elements[position + 1]
                rows.append((level, str(index), str(position), f"``{entry[1]}``", entry[4],
                             f"a {after[4]} flop" if after[0] == "flop" else f"``{after[1]}``"))
    return simple_table(rows)


TABLES = {"chains": chain_table, "balance": balance_table, "domains": domain_table, "latches": latch_table}


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write the chain tables of the scan description from the chain file.")
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chain_file(arguments.chain_file)
        with open(arguments.document) as handle:
            lines = handle.read().split("\n")
        written = []
        result = []
        position = 0
        while position < len(lines):
            result.append(lines[position])
            match = MARKER.match(lines[position])
            position += 1
            if not match:
                continue
            name = match.group(1)
            if name not in TABLES:
                raise ChainError(f"{arguments.document}: no table named {name}")
            end = f".. generated {name} ends"
            if end not in lines[position:]:
                raise ChainError(f"{arguments.document}: the table {name} has no end")
            position = lines.index(end, position)
            result += [""] + TABLES[name](chains) + [""]
            written.append(name)
        missing = set(TABLES) - set(written)
        if missing:
            raise ChainError(f"{arguments.document}: no place for the tables {' '.join(sorted(missing))}")
    except (ChainError, OSError) as error:
        sys.exit(f"scan_tables: {error}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(result))
    print(f"scan_tables: {' '.join(written)} written to {arguments.out}")


if __name__ == "__main__":
    main()
