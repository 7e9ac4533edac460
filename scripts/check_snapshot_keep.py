#!/usr/bin/env python3
"""Judges the snapshot ECO's keep report: nothing outside its cone may change."""

import argparse
import re
import sys
from pathlib import Path

COUNTS = {
    "instances": r"^start instances outside the cone changed: (\d+)$",
    "nets": r"^start nets outside the cone and the joined nets changed: (\d+)$",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="snapshot_keep.txt of the ECO stage")
    arguments = parser.parse_args()

    path = Path(arguments.report)
    if not path.is_file():
        print(f"check_snapshot_keep: ERROR, no report {path}")
        return 2
    text = path.read_text()
    counts = {}
    for kind, pattern in COUNTS.items():
        match = re.search(pattern, text, re.M)
        if match is None:
            print(f"check_snapshot_keep: ERROR, {path} has no count of {kind}")
            return 2
        counts[kind] = int(match.group(1))

    listed = [line for line in text.splitlines() if line.startswith(("instance ", "net "))]
    for line in listed[:10]:
        print(f"  {line}")
    summary = f"{counts['instances']} start instances and {counts['nets']} start nets outside the cone changed"
    if counts["instances"] or counts["nets"]:
        print(f"check_snapshot_keep: FAIL, {summary}")
        return 1
    print(f"check_snapshot_keep: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
