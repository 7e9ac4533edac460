#!/usr/bin/env python3
"""Copy of a level's netlist with one scan flop miswired, for the scan shift check to fail on."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist written from the placed database")
parser.add_argument("copy", help="where the miswired copy goes")
parser.add_argument("--pin", choices=["SI", "SE"], default="SI",
                    help="SI takes the flop's functional input, SE is tied low")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
flop = re.compile(r"(SDFH\w+\s+(\S+)\s*\()([^;]*)(\);)")
found = list(flop.finditer(text))
if not found:
    sys.exit(f"{arguments.netlist}: no scan flops")

# A flop from the middle of the file sits inside some chain, away from its
# ends. One whose functional input is already its scan input would not change.
middle = len(found) // 2
for victim in found[middle:] + found[:middle]:
    pins = victim.group(3)
    data = re.search(r"\.D\(([^)]*)\)", pins).group(1)
    old = re.search(rf"\.{arguments.pin}\(([^)]*)\)", pins).group(1)
    new = data if arguments.pin == "SI" else "1'b0"
    if new.strip() != old.strip():
        break
else:
    sys.exit(f"{arguments.netlist}: no flop to miswire")
pins = pins.replace(f".{arguments.pin}({old})", f".{arguments.pin}({new})")

Path(arguments.copy).write_text(text[:victim.start(3)] + pins + text[victim.end(3):])
print(f"{arguments.copy}: {arguments.pin} of {victim.group(2)} moved from {old.strip()} to {new.strip()}")
