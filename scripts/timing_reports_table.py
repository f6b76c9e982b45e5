#!/usr/bin/env python3
"""Results table of runs/timing_reports.rst from the hand-off timing reports and sign-off's reports.

usage: timing_reports_table.py HANDOFF_TIMING_DIR SIGNOFF_DIR
"""
import json
import re
import sys

LEVELS = ("dfc_tile", "dfc_cluster")
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")


def stop(message):
    print(f"FAIL timing_reports_table: {message}", file=sys.stderr)
    sys.exit(1)


def summary(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"can't read {path}: {error}")
    match = re.search(r"^all\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
    if not match:
        stop(f"{path} has no 'all' row in its summary")
    return int(match[1]), int(match[2]), float(match[3]), float(match[4])


def signoff_slack(signoff_dir, level, mode, corner, check):
    path = f"{signoff_dir}/{level}/report.json"
    try:
        items = json.load(open(path))["checks"]["slack"]["items"]
    except (OSError, KeyError, ValueError) as error:
        stop(f"can't read the slack items of {path}: {error}")
    values = []
    for item in items:
        if item["name"] in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
            match = re.match(r"(-?[\d.e+-]+) ns", item["text"])
            if not match:
                stop(f"unparsed slack item {item['name']} in {path}")
            values.append(float(match[1]) * 1000)
    if not values:
        stop(f"{path} has no {check} slack in {mode} at {corner}")
    return min(values)


def number(value, digits=1):
    text = f"{value:+,.{digits}f}" if value else f"{value:,.{digits}f}".lstrip("-")
    return text if value else "0"


def main():
    if len(sys.argv) != 3:
        stop(__doc__.strip().splitlines()[-1])
    timing_dir, signoff_dir = sys.argv[1:]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ("Level", "Mode", "Corner", "Check", "Endpoints", "Failing", "WNS", "TNS", "Sign-off")
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {name}" for name in header[1:]]
    for level in LEVELS:
        for mode in MODES:
            for corner, corner_name in CORNERS:
                for check in CHECKS:
                    endpoints, failing, wns, tns = summary(f"{timing_dir}/{level}_{mode}_{corner}_{check}.rpt")
                    reference = signoff_slack(signoff_dir, level, mode, corner_name, check)
                    row = (level, mode, corner_name, check, f"{endpoints:,}", str(failing),
                           number(wns), number(tns), number(reference, 3))
                    lines.append(f"   * - {row[0]}")
                    lines += [f"     - {cell}" for cell in row[1:]]
    print("\n".join(lines))


main()
