#!/usr/bin/env python3
"""skew_report.py    clk register-tree spread of a stage at the slow and fast corners

Reads the two tables of eco/clock_arrivals.tcl and prints, for each corner, the
earliest and latest register clock pin against the specification's skew bound,
and the leaf buffers whose registers lie outside a window of that bound placed
over the most registers. It is a guide for the written edit lists of the skew
rounds; the project's clock-tree check judges the final database.

usage: skew_report.py SLOW.tsv FAST.tsv SPECIFICATION.rst
"""

import re
import sys


def read_table(path):
    registers = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[0] not in ("R", "M"):
                sys.exit(f"skew_report: unparsed line in {path}: {line.strip()}")
            if fields[0] != "R":
                continue
            path_cells = [cell.split("|") for cell in fields[3:]]
            registers[fields[1]] = (float(fields[2]), path_cells)
    if not registers:
        sys.exit(f"skew_report: no registers in {path}")
    return registers


def skew_bounds(path):
    bounds = {}
    section = ""
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if re.match(r"^[0-9]+\.([0-9]+)? [A-Z]", line):
                section = line
            match = re.match(r"^(slow|fast) +\S+ +\S+ +\S+ +([0-9.]+) *$", line)
            if section == "2.4 Clock trees" and match:
                bounds[match.group(1)] = float(match.group(2))
    for corner in ("slow", "fast"):
        if corner not in bounds:
            sys.exit(f"skew_report: no {corner} skew bound in {path}")
    return bounds


def best_window(values, width):
    values = sorted(values)
    best = (0, values[0])
    end = 0
    for start, low in enumerate(values):
        while end < len(values) and values[end] <= low + width:
            end += 1
        if end - start > best[0]:
            best = (end - start, low)
    return best[1]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    corners = {"slow": read_table(sys.argv[1]), "fast": read_table(sys.argv[2])}
    if set(corners["slow"]) != set(corners["fast"]):
        sys.exit("skew_report: the two corners list different registers")
    bounds = skew_bounds(sys.argv[3])
    failures = 0
    windows = {}
    for corner, registers in corners.items():
        arrivals = [arrival for arrival, _ in registers.values()]
        earliest, latest = min(arrivals), max(arrivals)
        skew = latest - earliest
        verdict = "PASS" if skew <= bounds[corner] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} skew_report  {corner}: {len(arrivals)} registers from {earliest:.3f} to "
              f"{latest:.3f} ns, spread {skew:.3f} ns against {bounds[corner]:.2f}")
        windows[corner] = best_window(arrivals, bounds[corner])

    # Leaf groups outside the windows that hold the most registers
    groups = {}
    for name, (slow, path) in corners["slow"].items():
        fast = corners["fast"][name][0]
        leaf = path[0][0]
        groups.setdefault(leaf, []).append((slow, fast))
    print(f"windows of the bounds over the most registers: slow from {windows['slow']:.3f}, "
          f"fast from {windows['fast']:.3f} ns")
    print("leaf groups outside them (registers, slow and fast ranges):")
    listed = 0
    for leaf, members in sorted(groups.items()):
        slows = [slow for slow, _ in members]
        fasts = [fast for _, fast in members]
        outside = (min(slows) < windows["slow"] or max(slows) > windows["slow"] + bounds["slow"]
                   or min(fasts) < windows["fast"] or max(fasts) > windows["fast"] + bounds["fast"])
        if outside:
            listed += 1
            print(f"  {leaf:60s} {len(members):4d}  {min(slows):.3f}-{max(slows):.3f}  "
                  f"{min(fasts):.3f}-{max(fasts):.3f}")
    print(f"{listed} leaf groups outside")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
