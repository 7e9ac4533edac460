#!/usr/bin/env python3
"""Register stages of the estimation loop, counted on a flat generic synthesis or on a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ESTIMATE = r"^u_combiner\.g_coeff\[\d+\]\.coefficient\b"
STAGE_ONE = r"^u_sc\d+\.estimate\b"

COARSE_FLOPS = re.compile(r"^\$(dff|dffe|adff|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe)$")
FINE_FLOPS = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_")
LATCHES = re.compile(r"^\$_?(dlatch|adlatch|dlatchsr|sr|DLATCH|DLATCHSR|SR)(_|$)")
MEMORIES = re.compile(r"^\$mem")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
KIT_LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_PIN = re.compile(r"(?i)^\w*clk$")


class CannotRun(Exception):
    pass


def kit_libraries(flow_home, families):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    patterns = [f"asap7sc7p5t_{family}_{flavor}_TT_nldm_2*.lib*"
                for family in families for flavor in ("RVT", "LVT", "SLVT")]
    libraries = sorted({path for pattern in patterns for path in folder.glob(pattern)})
    if not libraries:
        raise CannotRun(f"no ASAP7 Liberty files in {folder}")
    return libraries


def synthesize(arguments, work):
    if arguments.netlist:
        families = ["AO", "OA", "INVBUF", "SEQ", "SIMPLE"]
    else:
        families = ["AO", "INVBUF", "SEQ", "SIMPLE"]
    lines = [f"read_liberty -lib {path}" for path in kit_libraries(arguments.flow_home, families)]
    macro = ROOT / "rtl/macros/fakeregfile_128x64.sv"

    if arguments.netlist:
        lines.append(f"read_verilog -sv -lib {macro}")
        # Physical cells have no function. The platform's stubs cover only the
        # RVT ones, and a final netlist holds fillers and decaps of every flavor.
        empty = Path(arguments.flow_home) / "platforms/asap7/verilog/stdcell/empty.v"
        stubbed = set(re.findall(r"^module (\w+)", empty.read_text(), re.M))
        physical = set()
        for name in arguments.netlist:
            physical |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL))\s", Path(name).read_text(), re.M))
        stubs = work / "physical_cells.v"
        stubs.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical - stubbed)))
        lines.append(f"read_verilog -lib {empty}")
        lines.append(f"read_verilog -lib {stubs}")
        lines += [f"read_verilog {Path(name).resolve()}" for name in arguments.netlist]
        lines += [f"hierarchy -check -top {arguments.top}", "flatten"]
    else:
        sources = [Path(name).resolve() for name in arguments.files]
        # The SRAM model stands as a black box, as it does in the flow, so
        # that its array does not turn into thousands of flops.
        lines.append(f"read_slang {' '.join(map(str, sources))} {macro} --top {arguments.top} "
                     f"--blackboxed-module fakeregfile_128x64")
        lines += [f"synth -flatten -top {arguments.top} -run begin:fine", "memory_map", "opt_clean"]

    result_json = work / "loop.json"
    lines.append(f"write_json {result_json}")
    script = work / "loop.ys"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                                capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        raise CannotRun("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {arguments.timeout} s")
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise CannotRun(f"yosys failed: {' | '.join(errors[:2]) or 'see ' + str(work / 'yosys.log')}")
    return json.loads(result_json.read_text())


class Graph:
    """Net bits and cell hubs, with weight 1 on every edge into a register output."""

    def __init__(self):
        self.forward = {}
        self.backward = {}

    def add(self, source, target, weight):
        if isinstance(source, str) and source in "01xz":
            return
        self.forward.setdefault(source, []).append((target, weight))
        self.backward.setdefault(target, []).append((source, weight))


def signal_bits(bits):
    return [bit for bit in bits if not isinstance(bit, str)]


def build_graph(module, blackboxes):
    graph = Graph()
    flop_outputs = {}

    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        # Scan inputs of kit flops are left out, because in functional mode the
        # chains are no paths.
        inputs = {port: bits for port, bits in connections.items()
                  if directions.get(port) == "input" and not CLOCK_PIN.match(port)
                  and not (KIT_CELL.search(kind) and port in ("SI", "SE"))}
        outputs = {port: bits for port, bits in connections.items() if directions.get(port) == "output"}
        hub = ("hub", name)

        if LATCHES.match(kind) or (KIT_CELL.search(kind) and KIT_LATCH.match(kind)):
            raise CannotRun(f"latch {name} ({kind}) has no stage count")

        if COARSE_FLOPS.match(kind) or FINE_FLOPS.match(kind):
            data = connections.get("D", [])
            output = connections["Q"]
            for d_bit, q_bit in zip(data, signal_bits(output)):
                graph.add(d_bit, q_bit, 1)
            for port, bits in inputs.items():
                if port != "D":
                    for bit in bits:
                        graph.add(bit, hub, 0)
            for bit in signal_bits(output):
                graph.add(hub, bit, 1)
                flop_outputs[bit] = name
            continue

        # Kit flops, macros and memories count as one register stage from
        # every input to every output.
        sequential = (KIT_CELL.search(kind) and KIT_FLOP.match(kind)) or MEMORIES.match(kind) or (
            kind in blackboxes and not KIT_CELL.search(kind))
        if connections and not directions:
            raise CannotRun(f"no port directions for {name} ({kind})")
        if sequential:
            for bits in inputs.values():
                for bit in bits:
                    graph.add(bit, hub, 0)
            for bits in outputs.values():
                for bit in signal_bits(bits):
                    graph.add(hub, bit, 1)
                    flop_outputs[bit] = name
            continue

        output = connections.get("Y")
        if kind in BITWISE and all(len(bits) == len(output) for bits in inputs.values()):
            for i, bit in enumerate(output):
                for bits in inputs.values():
                    graph.add(bits[i], bit, 0)
            continue
        if kind in ("$mux", "$pmux") and output is not None:
            width = len(output)
            for i, bit in enumerate(output):
                graph.add(inputs["A"][i], bit, 0)
                for j in range(i, len(inputs["B"]), width):
                    graph.add(inputs["B"][j], bit, 0)
                for select in inputs["S"]:
                    graph.add(select, bit, 0)
            continue

        for bits in inputs.values():
            for bit in bits:
                graph.add(bit, hub, 0)
        for bits in outputs.values():
            for bit in signal_bits(bits):
                graph.add(hub, bit, 0)

    return graph, flop_outputs


def shortest(edges, sources):
    """0-1 breadth-first search; sources are never entered again."""
    distance = {node: 0 for node in sources}
    parent = {}
    queue = deque(sources)
    while queue:
        node = queue.popleft()
        for target, weight in edges.get(node, ()):
            if target in sources:
                continue
            candidate = distance[node] + weight
            if candidate < distance.get(target, 1 << 30):
                distance[target] = candidate
                parent[target] = node
                if weight:
                    queue.append(target)
                else:
                    queue.appendleft(target)
    return distance, parent


def register_bits(pattern, module, flop_outputs):
    found = set()
    regex = re.compile(pattern)
    for name, entry in module["netnames"].items():
        if regex.search(name):
            found.update(bit for bit in entry["bits"] if bit in flop_outputs)
    for bit, cell in flop_outputs.items():
        if regex.search(cell):
            found.add(bit)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", help="RTL files; default: design.json's")
    parser.add_argument("--top", help="default: design.json's")
    parser.add_argument("--design", default="design.json", help="design description naming the RTL")
    parser.add_argument("--netlist", action="append", help="gate netlist instead of RTL; repeat for each level")
    parser.add_argument("--estimate", default=ESTIMATE, help="regex naming the estimate register E")
    parser.add_argument("--through", default=STAGE_ONE, help="regex naming a register the loop must pass")
    parser.add_argument("--limit", type=int, default=10)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/loop"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    if not arguments.files and not arguments.netlist:
        design = json.loads((ROOT / arguments.design).read_text())
        arguments.files = [str(ROOT / name) for name in design["files"]]
        arguments.top = arguments.top or design["top"]
    if not arguments.top:
        raise CannotRun("--top is needed with files or netlists")

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = synthesize(arguments, work)
    module = netlist["modules"].get(arguments.top)
    if module is None:
        raise CannotRun(f"no module {arguments.top} after synthesis")
    blackboxes = {name for name, entry in netlist["modules"].items()
                  if entry.get("attributes", {}).get("blackbox")}
    graph, flop_outputs = build_graph(module, blackboxes)

    estimate = register_bits(arguments.estimate, module, flop_outputs)
    through = register_bits(arguments.through, module, flop_outputs) - estimate
    if not estimate:
        raise CannotRun(f"no register matches {arguments.estimate}")
    if not through:
        raise CannotRun(f"no register matches {arguments.through}")

    # Shortest closed walk from E through a stage-1 bit and back to E.
    ahead, ahead_parent = shortest(graph.forward, estimate)
    behind, behind_parent = shortest(graph.backward, estimate)
    best = None
    for bit in through:
        if bit in ahead and bit in behind:
            length = ahead[bit] + behind[bit]
            if best is None or length < best[0]:
                best = (length, bit)
    if best is None:
        print(f"check_loop_latency: FAIL, no cycle from {arguments.estimate} through {arguments.through}")
        return 1

    length, middle = best
    # A register is named by its shortest net, or by the name it was found by.
    named = re.compile(f"{arguments.estimate}|{arguments.through}")
    names = {}
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            label = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
            rank = (not named.search(name), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)

    path = []
    node = middle
    while node in ahead_parent:
        path.append(node)
        node = ahead_parent[node]
    path.append(node)
    path.reverse()
    node = middle
    while node in behind_parent:
        node = behind_parent[node]
        path.append(node)
    stages = []
    for node in path:
        if node in flop_outputs:
            # Netlist flops keep the register's name, RTL ones leave it to the net.
            cell = flop_outputs[node].split("$")[0]
            stages.append(cell if cell and not cell.startswith("_") else names.get(node, (0, cell))[1])
    figure = f"{length} register stages (limit {arguments.limit}): {' > '.join(stages)}"
    if length > arguments.limit:
        print(f"check_loop_latency: FAIL, estimation loop {figure}")
        return 1
    print(f"check_loop_latency: PASS, estimation loop {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check_loop_latency: ERROR, {error}")
        sys.exit(2)
