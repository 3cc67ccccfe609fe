#!/usr/bin/env python3
"""Worst setup and hold path of each path group, from the sign-off run's timing reports.

Reads TIMING/<mode>/<corner>/setup.rpt and hold.rpt for the given modes and corners and prints one row for
each mode, corner, check and path group: the least slack, its startpoint and its endpoint. Fails when a
report is missing or holds no path that it can read.
"""
import argparse
import os
import re
import sys


def paths(report):
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            found.append((float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1)))
        elif start or slack:
            sys.exit(f"worst_paths: FAIL: a path in {report} could not be read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="the sign-off run's timing folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    arguments = parser.parse_args()
    print("mode\tcorner\tcheck\tgroup\tslack_ns\tstartpoint\tendpoint")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                report = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    sys.exit(f"worst_paths: FAIL: {report} is missing")
                found = paths(report)
                if not found:
                    sys.exit(f"worst_paths: FAIL: no path in {report}")
                worst = {}
                for slack, group, start, end in found:
                    if group not in worst or slack < worst[group][0]:
                        worst[group] = (slack, start, end)
                for group in sorted(worst):
                    slack, start, end = worst[group]
                    print(f"{mode}\t{corner}\t{check}\t{group}\t{slack:+.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
