#!/usr/bin/env python3
"""Cell count, flops and threshold-voltage shares of one level after synthesis."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="Yosys stat report (synth_stat.txt)")
parser.add_argument("--slvt-limit", type=float, help="fail above this SLVT share, in percent")
arguments = parser.parse_args()

row = re.compile(r"^\s+(\d+)\s+(\d[\d.]*(?:[Ee][+-]?\d+)?)\s+(\S+)$")
cells = {}
area = {}
with open(arguments.stat) as report:
    for line in report:
        match = row.match(line)
        if match and match.group(3) != "cells":
            count, cell_area, name = match.groups()
            cells[name] = cells.get(name, 0) + int(count)
            area[name] = area.get(name, 0.0) + float(cell_area)

if not cells:
    sys.exit(f"{arguments.stat}: no cells found")

flavors = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
by_flavor = {flavor: 0 for flavor in flavors.values()}
others = {}
flops = 0
for name, count in cells.items():
    match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", name)
    if not match:
        others[name] = count
        continue
    by_flavor[flavors[match.group(2)]] += count
    if match.group(1).startswith(("DFF", "SDF")):
        flops += count

standard = sum(by_flavor.values())
print(f"cells {standard}")
print(f"flops {flops}")
print(f"cell_area_um2 {sum(area[name] for name in cells if name not in others):.1f}")
for flavor, count in by_flavor.items():
    print(f"{flavor.lower()}_cells {count} ({100.0 * count / standard:.1f}%)")
for name, count in sorted(others.items()):
    print(f"other {name} {count} ({area[name]:.1f} um2)")

slvt_share = 100.0 * by_flavor["SLVT"] / standard
if arguments.slvt_limit is not None and slvt_share > arguments.slvt_limit:
    sys.exit(f"SLVT share {slvt_share:.1f}% is over {arguments.slvt_limit}%")
