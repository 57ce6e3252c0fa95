#!/usr/bin/env python3
import argparse
import sys


def read_report(path):
    kinds = {}
    power = {}
    table = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cell_compare: can't read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("kind", "run"):
            table = fields[0]
            continue
        try:
            if table == "kind":
                kinds[fields[0]] = (int(fields[1]), float(fields[2]))
            elif table == "run":
                power[fields[0]] = [float(value) for value in fields[1:5]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"cell_compare: {path} is not a cell report (line '{line}')")
    if "recovered" not in kinds:
        sys.exit(f"cell_compare: {path} has no recovered row")
    return kinds, power


def percent(before, after):
    return "-" if before == 0 else f"{100.0 * (after - before) / before:+.2f}%"


parser = argparse.ArgumentParser(description="Set two cell reports (make cell-report) side by side.")
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()
before_kinds, before_power = read_report(arguments.before)
after_kinds, after_power = read_report(arguments.after)

# CELLS
print(f"before: {arguments.before}")
print(f"after:  {arguments.after}")
print()
print(f"{'kind':<20} {'count':>8} {'count':>8} {'change':>7}   {'area_um2':>12} {'area_um2':>12} {'change':>11}")
print(f"{'':<20} {'before':>8} {'after':>8} {'':>7}   {'before':>12} {'after':>12} {'':>11}")
order = list(before_kinds) + [kind for kind in after_kinds if kind not in before_kinds]
for kind in order:
    count_before, area_before = before_kinds.get(kind, (0, 0.0))
    count_after, area_after = after_kinds.get(kind, (0, 0.0))
    if kind in ("total", "recovered"):
        print()
    print(f"{kind:<20} {count_before:>8} {count_after:>8} {count_after - count_before:>+7}   "
          f"{area_before:>12.2f} {area_after:>12.2f} {area_after - area_before:>+11.2f}")
recovered_before = before_kinds["recovered"][1]
recovered_after = after_kinds["recovered"][1]
print()
print(f"recovered area: {recovered_before:.2f} um2 before, {recovered_after:.2f} um2 after, "
      f"change {percent(recovered_before, recovered_after)}")

# POWER
print()
if not before_power or not after_power:
    missing = [name for name, power in (("before", before_power), ("after", after_power)) if not power]
    print(f"power: not compared, the {' and '.join(missing)} report has none")
    sys.exit(0)
groups = ("clock", "register", "combinational", "cells")
print(f"{'run':<10} {'group':<14} {'before_mw':>10} {'after_mw':>10} {'change_mw':>10} {'change':>9}")
for run in ("idle", "half", "workload"):
    if run not in before_power or run not in after_power:
        sys.exit(f"cell_compare: run {run} is missing from a report")
    for index, group in enumerate(groups):
        value_before = before_power[run][index]
        value_after = after_power[run][index]
        print(f"{run:<10} {group:<14} {value_before:>10.3f} {value_after:>10.3f} {value_after - value_before:>+10.3f} "
              f"{percent(value_before, value_after):>9}")
sustained_before = before_power["workload"][3]
sustained_after = after_power["workload"][3]
print()
print(f"sustained (workload) cells: {sustained_before:.3f} mW before, {sustained_after:.3f} mW after, "
      f"change {percent(sustained_before, sustained_after)}")
