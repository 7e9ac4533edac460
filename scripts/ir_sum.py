#!/usr/bin/env python3
"""Static IR drop of the partition and the top added rail by rail, against the 2% of the requirement."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOTAL_PCT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--top-config", default="sarnen_cpr",
                    help="the top's sign-off configuration, sarnen_cpr_shrunk for the shrunk revision")
arguments = parser.parse_args()


def unusable(message):
    print(f"ERROR  {message}")
    print("IR sum: not judged")
    sys.exit(2)


def share(level):
    """The level's own ir_drop_pct limit."""
    path = Path(__file__).resolve().parent.parent / "signoff" / f"{level}.limits.toml"
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        unusable(f"{path}: no ir_drop_pct limit ({error})")


def drops(level, config, path):
    """Drop in percent of each supply net, from the items of the report's ir check."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        unusable(f"{path}: unreadable ({error})")
    if report.get("top") != level or report.get("name") != config:
        unusable(f"{path}: a run of {report.get('name')} on {report.get('top')}, not of {config} on {level}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        unusable(f"{path}: no IR result (ir {check.get('status') if check else 'not run'})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not match:
            unusable(f"{path}: {name} gives no figure in '{item.get('text')}'")
        found[name.removeprefix("drop/")] = float(match.group(1))
    if not found:
        unusable(f"{path}: the ir check gives no drop per supply")

    # The items are rounded, so they may differ from the figure in the last digits.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(max(found.values()) - figure) > 0.001:
        unusable(f"{path}: worst supply {max(found.values())}% against ir_drop_pct {figure}")
    return found


# Each revision of the top shares the limits of the design sarnen_cpr.
levels = {"cpr_subcarrier": ("cpr_subcarrier", arguments.partition),
          arguments.top_config: ("sarnen_cpr", arguments.top)}
shares = {config: share(level) for config, (level, path) in levels.items()}
figures = {config: drops(level, config, path) for config, (level, path) in levels.items()}
rails = sorted(set().union(*(found.keys() for found in figures.values())))
for config, found in figures.items():
    for rail in rails:
        if rail not in found:
            unusable(f"{levels[config][1]}: no drop for {rail}")

misses = 0


def verdict(ok, target, figure):
    global misses
    misses += not ok
    print(f"{'pass' if ok else 'FAIL'}  {target}: {figure}")


for rail in rails:
    total = 0.0
    for config in levels:
        drop = figures[config][rail]
        total += drop
        verdict(drop <= shares[config], f"{rail} drop in {config} at most {shares[config]:g}%", f"{drop:.3f}%")
    verdict(total <= TOTAL_PCT, f"{rail} drop of both levels at most {TOTAL_PCT:g}%", f"{total:.3f}%")

print(f"IR sum: {misses} failed")
sys.exit(1 if misses else 0)
