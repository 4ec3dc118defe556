#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
import tomllib

SLICES = 8
MARGIN = 1.25

failures = 0


def fail(item, message):
    global failures
    failures += 1
    print(f"FAIL {item}: {message}")


def config_tables(config_path):
    """The [power] and [limits] tables of a configuration and the files it includes."""
    power, limits = {}, {}
    pending = [pathlib.Path(config_path)]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        power.update(config.get("power", {}))
        limits.update(config.get("limits", {}))
        included = config.get("include", [])
        pending.extend(pathlib.Path(name) for name in ([included] if isinstance(included, str) else included))
    return power, limits


# A figure of the report is a number, or a table that holds it as its value
def figure_value(figure):
    return float(figure["value"] if isinstance(figure, dict) else figure)


def shift_mw(folder):
    """Logic and SRAM power of the shift estimate, in mW, at each activity."""
    figures = {}
    for activity in ("0.5", "1.0"):
        with open(pathlib.Path(folder) / f"shift_{activity}.json") as handle:
            groups = json.load(handle)
        macros = 1000.0 * groups["Macro"]["total"]
        figures[activity] = (1000.0 * groups["Total"]["total"] - macros, macros)
    return figures


def shift_drop(folder):
    """Worst drop of each rail at shift power, in percent, or None without a drop run."""
    path = pathlib.Path(folder) / "shift_drop.txt"
    if not path.exists():
        return None
    drops = {}
    for line in path.read_text().splitlines():
        rail, value = line.split()
        drops[rail] = float(value)
    if set(drops) != {"VDD", "VSS"}:
        raise ValueError(f"{path} gives {sorted(drops)}, not VDD and VSS")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--shift", required=True, help="folder of the level's shift power estimate")
    parser.add_argument("--slice-shift", help="folder of the slice's estimate, counted eight times at the top")
    arguments = parser.parse_args()

    # BIST POWER FROM SIGN-OFF
    # The sign-off power check runs the named workload on the final netlist.
    # Its figure counts the SRAMs at their specified power, which is taken off
    # here so that logic is compared with logic.
    power_table, limits = config_tables(arguments.config)
    workload = power_table.get("workload", "")
    drop_limit = limits.get("ir_drop_pct")
    if drop_limit is None:
        fail("limits", f"{arguments.config} gives no ir_drop_pct")
    if "bist" not in workload:
        fail("workload", f"{arguments.config} takes sign-off power from '{workload or 'the default run'}', "
                         "not from the BIST run ([power] workload)")
    bist_logic = None
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        power = report.get("checks", {}).get("power", {})
        figures = power.get("figures") or report.get("figures", {})
        if power.get("status") not in ("pass", "fail", "open"):
            fail("report", f"the power check in {arguments.report} did not run (status {power.get('status')})")
        elif "power_mw" not in figures or "macro_power_mw" not in figures:
            fail("report", f"{arguments.report} gives no power_mw and macro_power_mw")
        else:
            bist_total = figure_value(figures["power_mw"])
            bist_macros = figure_value(figures["macro_power_mw"])
            bist_logic = bist_total - bist_macros
    except FileNotFoundError:
        fail("report", f"{arguments.report} is missing: no sign-off run of {arguments.level} has measured power")
    except (json.JSONDecodeError, ValueError, KeyError, TypeError) as error:
        fail("report", f"{arguments.report} cannot be read: {error}")

    # SHIFT ESTIMATE
    drops = None
    try:
        shift = shift_mw(arguments.shift)
        if arguments.slice_shift:
            slice_shift = shift_mw(arguments.slice_shift)
            shift = {activity: (shift[activity][0] + SLICES * slice_shift[activity][0],
                                shift[activity][1] + SLICES * slice_shift[activity][1]) for activity in shift}
        drops = shift_drop(arguments.shift)
    except (FileNotFoundError, KeyError, ValueError, json.JSONDecodeError) as error:
        fail("shift", f"no shift power estimate in {arguments.shift}: {error}")
        shift = None

    print(f"{'workload':<34} {'logic mW':>9} {'SRAM mW':>9}")
    if shift is not None:
        print(f"{'scan shift, random fill (0.5)':<34} {shift['0.5'][0]:9.2f} {shift['0.5'][1]:9.2f}   estimate")
        print(f"{'scan shift, worst pattern (1.0)':<34} {shift['1.0'][0]:9.2f} {shift['1.0'][1]:9.2f}   estimate")
    if bist_logic is not None:
        print(f"{'memory BIST (sign-off)':<34} {bist_logic:9.2f} {bist_macros:9.2f}")

    # VERDICT
    # The sign-off drop check takes the BIST run. Where shift at its worst
    # pattern draws more logic power, its own drop run must meet the level's
    # limit as well. At the top the slices' SRAMs dominate, so there the totals
    # are compared and shift must draw less.
    if shift is not None and bist_logic is not None and drop_limit is not None:
        shift_logic, shift_macros = shift["1.0"]
        if arguments.slice_shift:
            shift_total = shift_logic + shift_macros
            bist_total = bist_logic + bist_macros
            figure = f"shift {shift_total:.2f} mW against BIST {bist_total:.2f} mW in all"
            if shift_total >= bist_total:
                fail("heavier", f"scan shift is heavier at the top and has no drop run: {figure}")
            else:
                print(f"PASS heavier: BIST is heavier, and the drop check takes it: {figure}")
        elif shift_logic < bist_logic:
            print(f"PASS heavier: BIST is heavier, and the drop check takes it: "
                  f"shift {shift_logic:.2f} mW against BIST {bist_logic:.2f} mW of logic")
        else:
            print(f"NOTE heavier: scan shift draws more logic power: {shift_logic:.2f} mW against BIST "
                  f"{bist_logic:.2f} mW (BIST {bist_logic + bist_macros:.2f} mW with its SRAMs)")
            if drops is None:
                fail("drop", f"no drop run at shift power in {arguments.shift}")
            else:
                for rail, value in sorted(drops.items()):
                    figure = f"{rail} {value:.3f}% at shift power, limit {drop_limit}%"
                    if value > drop_limit:
                        fail("drop", figure)
                    else:
                        print(f"PASS drop: {figure}")

    if failures:
        print(f"check_shift_power: {arguments.level} FAILED ({failures})")
        sys.exit(1)
    print(f"check_shift_power: {arguments.level} passed")


if __name__ == "__main__":
    main()
