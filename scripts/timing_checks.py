#!/usr/bin/env python3
# Timing-check violations of a capture run

import argparse
import collections
import re
import sys

CONTROLLERS = ("u_occ_core.", "u_occ_smp.")

# First stages of the controllers' synchronizers, which sample scan_en and the start level asynchronously
SYNCHRONIZER_INPUTS = re.compile(r"^u_occ_\w+\.(g_start_sync\.)?u_(scan_en|start)_sync\.stage\[0\]")
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
WIDTH_CHECKS = {"$width", "$period"}


def fail(message):
    print(f"timing_checks: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sort the timing-check violations of a capture run")
    parser.add_argument("report", help="violation table written by the simulator")
    parser.add_argument("log", help="capture bench log, which gives the time counting starts")
    parser.add_argument("--scope", default="capture_tb.u_dut.")
    parser.add_argument("--show", type=int, default=10, help="rows to print of each class")
    arguments = parser.parse_args()

    # Take the start of counting from the bench, in ps
    start = None
    try:
        with open(arguments.log) as handle:
            for line in handle:
                found = re.match(r"capture: counting from ([\d.]+) ns", line)
                if found:
                    start = float(found.group(1)) * 1000
    except OSError as error:
        fail(str(error))
    if start is None:
        fail(f"{arguments.log} does not say when counting started")

    # Read the table
    try:
        with open(arguments.report) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    except OSError as error:
        fail(str(error))
    needed = {"t", "instance", "cell", "check"}
    if not needed <= set(header):
        fail(f"{arguments.report} has no columns {', '.join(sorted(needed - set(header)))}")

    # Sort each violation after the start into its class
    early = 0
    classes = collections.defaultdict(list)
    others = collections.Counter()
    for row in rows:
        if float(row["t"]) < start:
            early += 1
            continue
        name = row["instance"]
        if name.startswith(arguments.scope):
            name = name[len(arguments.scope):]
        row["name"] = name
        if name.startswith(CONTROLLERS):
            if SYNCHRONIZER_INPUTS.match(name) and row["check"] in DATA_CHECKS:
                classes["synchronizer"].append(row)
            else:
                classes["controller"].append(row)
        elif row["check"] in WIDTH_CHECKS:
            classes["width"].append(row)
        elif "__sdlclkp_" in row["cell"]:
            classes["gate"].append(row)
        else:
            others[name.split(".")[0]] += 1
            classes["other"].append(row)

    labels = {
        "synchronizer": "at the controllers' synchronizer inputs (asynchronous scan_en and start, expected)",
        "controller": "on other controller cells",
        "width": "of pulse width or period at a clock pin",
        "gate": "at clock gate enables",
        "other": "on other registers",
    }
    print(f"timing_checks: {len(rows)} violations reported, {early} before counting started at {start / 1000:.3f} ns")
    for kind, label in labels.items():
        print(f"timing_checks: {len(classes[kind])} {label}")
        for row in classes[kind][:arguments.show]:
            print(f"timing_checks:   {float(row['t']) / 1000:.3f} ns {row['check']} {row['name']} ({row['cell'].split('__')[-1]})"
                  + (f", limit {row['limit']} ps, short by {row['short_by']} ps" if "limit" in row and "short_by" in row else ""))
    if others:
        print("timing_checks: other registers by unit: " + ", ".join(f"{unit} {count}" for unit, count in others.most_common()))

    # Fail on any violation that can clip or add a clock pulse
    faults = len(classes["controller"]) + len(classes["width"]) + len(classes["gate"])
    if faults:
        fail(f"{faults} violations on controller cells, clock pin widths or clock gate enables")
    print(f"timing_checks: PASS: no violation on controller cells, clock pin widths or clock gate enables; "
          f"{len(classes['synchronizer'])} at synchronizer inputs, {len(classes['other'])} on other registers")


if __name__ == "__main__":
    main()
