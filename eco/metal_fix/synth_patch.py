#!/usr/bin/env python3
"""Maps the metal fix's patch onto the spare masters alone.

Every cell of the slow RVT libraries but the masters of the spare mix is
dont_use, so that each patch cell has a spare of its own kind. Writes the
netlist and the list of its cells.
"""
import argparse
import gzip
import pathlib
import re
import subprocess
import sys

LIBRARIES = ["SIMPLE", "INVBUF", "AO", "OA"]


def spare_masters(table):
    masters = {}
    for line in pathlib.Path(table).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            masters[fields[2]] = fields[1]
    if not masters:
        sys.exit(f"synth_patch: no spare mix in {table}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    masters = spare_masters(args.spares)

    # libraries, unpacked into the work folder
    library_dir = pathlib.Path(args.flow_home) / "platforms/asap7/lib/NLDM"
    libraries = []
    names = set()
    for kind in LIBRARIES:
        found = sorted(library_dir.glob(f"asap7sc7p5t_{kind}_RVT_SS_nldm_*.lib.gz"))
        if len(found) != 1:
            sys.exit(f"synth_patch: {len(found)} {kind} libraries at the slow corner")
        text = gzip.open(found[0], "rt").read()
        library = work / found[0].name[:-3]
        library.write_text(text)
        libraries.append(library)
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    missing = [master for master in masters if master not in names and not master.startswith("SDFH")]
    if missing:
        sys.exit(f"synth_patch: spare masters not in the libraries: {missing}")
    dont_use = sorted(names - set(masters))

    # synthesis
    netlist = work / "patch.v"
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        f"read_verilog -sv {args.source}",
        f"synth -flatten -top {args.top}",
        "abc " + " ".join(f"-liberty {library}" for library in libraries) + " "
        + " ".join(f"-dont_use {name}" for name in dont_use),
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr -noexpr {netlist}",
    ]
    (work / "synth.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "synth.log"), "-s", str(work / "synth.ys")])
    if result.returncode:
        sys.exit(f"synth_patch: yosys exit {result.returncode}, see {work / 'synth.log'}")

    # cell list
    text = netlist.read_text()
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    other = [cell for cell in cells if cell not in masters]
    lines = [f"{cell}\t{masters.get(cell, '-')}" for cell in cells]
    (work / "patch_cells.txt").write_text("\n".join(lines) + "\n")
    print(f"synth_patch: {len(cells)} cells: " + ", ".join(cells))
    if other or not cells:
        sys.exit(f"synth_patch: cells without a spare of their kind: {other or 'no cells at all'}")


if __name__ == "__main__":
    main()
