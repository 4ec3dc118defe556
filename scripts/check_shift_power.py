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


def power_settings(config_path):
    settings = {}
    pending = [pathlib.Path(config_path)]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        settings.update(config.get("power", {}))
        if "include" in config:
            pending.append(pathlib.Path(config["include"]))
    return settings


# A figure of the report is a number, or a table that holds it as its value
def figure_value(figure):
    return float(figure["value"] if isinstance(figure, dict) else figure)


def shift_logic_mw(folder):
    figures = {}
    for activity in ("0.5", "1.0"):
        with open(pathlib.Path(folder) / f"shift_{activity}.json") as handle:
            groups = json.load(handle)
        figures[activity] = 1000.0 * (groups["Total"]["total"] - groups["Macro"]["total"])
    return figures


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
    workload = power_settings(arguments.config).get("workload", "")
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
    try:
        shift = shift_logic_mw(arguments.shift)
        if arguments.slice_shift:
            slice_shift = shift_logic_mw(arguments.slice_shift)
            shift = {activity: shift[activity] + SLICES * slice_shift[activity] for activity in shift}
    except (FileNotFoundError, KeyError, json.JSONDecodeError) as error:
        fail("shift", f"no shift power estimate in {arguments.shift}: {error}")
        shift = None

    print(f"{'workload':<34} {'logic mW':>9}")
    if shift is not None:
        print(f"{'scan shift, random fill (0.5)':<34} {shift['0.5']:9.2f}   estimate")
        print(f"{'scan shift, worst pattern (1.0)':<34} {shift['1.0']:9.2f}   estimate")
    if bist_logic is not None:
        print(f"{'memory BIST (sign-off)':<34} {bist_logic:9.2f}   plus {bist_macros:.2f} mW of SRAMs")

    # VERDICT
    # The IR-drop check takes the BIST run, which holds only while shift, at
    # its worst pattern, draws less
    if shift is not None and bist_logic is not None:
        heavier = max(shift["1.0"], bist_logic)
        figure = (f"shift {shift['1.0']:.2f} mW against BIST {bist_logic:.2f} mW of logic; "
                  f"the IR-drop check takes {MARGIN} x {heavier + bist_macros:.2f} mW with every SRAM active")
        if shift["1.0"] >= bist_logic:
            fail("heavier", f"scan shift is heavier: {figure}")
        else:
            print(f"PASS heavier: BIST is heavier: {figure}")

    if failures:
        print(f"check_shift_power: {arguments.level} FAILED ({failures})")
        sys.exit(1)
    print(f"check_shift_power: {arguments.level} passed")


if __name__ == "__main__":
    main()
