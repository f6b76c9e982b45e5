"""Tile boundary of the routed cluster against the budgets.

Reads the tables that scripts/tile_boundary.tcl wrote for each corner and
mode in BOUNDARY_BUILD, takes each pin's worst over the modes, and prints by
corner the worst figure and spread of each pin group, overall and by row, the
worst pin with its net and driver, and the pins over the budgets of
constraints/dfc_tile_boundary.tcl. Exits 1 on a missing table, a line that
does not parse, or a pin that is missing from a table.

usage: BOUNDARY_BUILD=build/boundary python3 scripts/tile_boundary_summary.py
"""

import os
import re
import sys

BUDGET_FILE = "constraints/dfc_tile_boundary.tcl"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
UNITS = {"input": "ps", "output": "fF"}


def fail(message):
    print(f"FAIL tile_boundary: {message}")
    sys.exit(1)


def read_budgets():
    text = open(BUDGET_FILE).read()
    block = re.search(r"set tile_boundary \{(.*?)\n\}", text, re.S)
    if not block:
        fail(f"{BUDGET_FILE}: no tile_boundary table")
    budgets = {}
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\s+(input|output)\s+\{[^}]*\}\s+([\d.]+)", line)
        if not match:
            fail(f"{BUDGET_FILE}: unparsed line '{line}'")
        budgets[(match.group(1), match.group(2))] = float(match.group(3))
    return budgets


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    pins = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 9 or fields[1] not in ("near", "far") \
                or fields[4] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line")
        try:
            value = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unparsed value '{fields[5]}'")
        instance, row, pin, group, direction, _, net, driver, cell = fields
        pins[(instance, pin)] = dict(row=row, group=group, direction=direction,
                                     value=value, net=net, driver=driver, cell=cell)
    if not pins:
        fail(f"{path}: no pins")
    return pins


def worst_over_modes(build, corner):
    tables = [read_table(os.path.join(build, f"{corner}_{mode}.txt")) for mode in MODES]
    keys = set(tables[0])
    for table, mode in zip(tables[1:], MODES[1:]):
        if set(table) != keys:
            fail(f"{corner}: the {mode} table lists other pins than the {MODES[0]} table")
    worst = {}
    for key in keys:
        worst[key] = max((table[key] for table in tables), key=lambda entry: entry["value"])
    return worst


def main():
    build = os.environ.get("BOUNDARY_BUILD", "build/boundary")
    budgets = read_budgets()
    over_at_slow = 0
    for corner in CORNERS:
        pins = worst_over_modes(build, corner)
        print(f"corner {corner}, worst of {' and '.join(MODES)}; slew in ps at inputs, load in fF at outputs")
        print(f"{'group':14s} {'dir':6s} {'pins':>4s} {'least':>7s} {'worst':>7s} {'near':>7s} {'far':>7s}"
              f" {'budget':>7s} {'over':>4s}  worst pin, net, driver")
        groups = sorted({(entry["group"], entry["direction"]) for entry in pins.values()})
        for group, direction in groups:
            members = [(key, entry) for key, entry in pins.items()
                       if entry["group"] == group and entry["direction"] == direction]
            values = [entry["value"] for _, entry in members]
            rows = {row: max([entry["value"] for _, entry in members if entry["row"] == row], default=0.0)
                    for row in ("near", "far")}
            (instance, pin), top = max(members, key=lambda item: item[1]["value"])
            budget = budgets.get((group, direction))
            if budget is None and group != "clock":
                fail(f"group {group} ({direction}) has no budget in {BUDGET_FILE}")
            over = sum(value > budget for value in values) if budget is not None else 0
            if corner == "slow":
                over_at_slow += over
            budget_text = f"{budget:7.1f}" if budget is not None else "      -"
            print(f"{group:14s} {direction:6s} {len(values):4d} {min(values):7.1f} {max(values):7.1f}"
                  f" {rows['near']:7.1f} {rows['far']:7.1f} {budget_text} {over:4d}"
                  f"  {instance}/{pin}, {top['net']}, {top['driver']} ({top['cell']})")
        print()
    print(f"tile pins over their budget at SS: {over_at_slow}")


if __name__ == "__main__":
    main()
