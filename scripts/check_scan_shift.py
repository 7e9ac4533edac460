#!/usr/bin/env python3
"""Scan shift simulation of a placed level: every chain is traced in the netlist and flushed in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = {"fakeregfile_128x64": ROOT / "rtl/macros/fakeregfile_128x64.sv"}
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\]:;,.=#]")


class CannotRun(Exception):
    pass


class ChainFault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


# netlist reading

def tokens_of(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def expression(module, tokens, at):
    """Bits of one connection expression, most significant first."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = expression(module, tokens, at)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            bits = [f"const{digit.lower()}" for digit in digits.zfill(int(width))[-int(width):]]
        elif set(digits) <= {"0"}:
            bits = ["const0"] * int(width)
        else:
            raise CannotRun(f"constant {token} in {module.name} is not read")
        return bits, at + 1
    name = token
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        if tokens[at + 2] == ":":
            high, low = int(tokens[at + 1]), int(tokens[at + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], at + 5
        return [f"{name}[{tokens[at + 1]}]"], at + 3
    return module.bits_of(name), at


def read_netlist(path, modules):
    tokens = tokens_of(path)
    at = 0
    module = None
    while at < len(tokens):
        token = tokens[at]
        if token == "module":
            module = Module(tokens[at + 1])
            modules[module.name] = module
            at = tokens.index(";", at) + 1
        elif token == "endmodule":
            module = None
            at += 1
        elif module is None:
            raise CannotRun(f"{path}: unexpected {token} outside a module")
        elif token in ("input", "output", "inout", "wire"):
            at += 1
            span = None
            if tokens[at] == "[":
                span = (int(tokens[at + 1]), int(tokens[at + 3]))
                at += 5
            while tokens[at] != ";":
                if tokens[at] != ",":
                    name = tokens[at]
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports.append(name)
                        module.directions[name] = token
                at += 1
            at += 1
        elif token == "assign":
            left, at = expression(module, tokens, at + 1)
            right, at = expression(module, tokens, at + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
            at += 1
        else:
            cell = token
            at += 1
            if tokens[at] == "#":
                raise CannotRun(f"{path}: parameters on {cell} are not read")
            instance = tokens[at]
            at += 2
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pin = tokens[at + 1]
                    if tokens[at + 3] == ")":
                        pins[pin] = []
                        at += 4
                    else:
                        pins[pin], at = expression(module, tokens, at + 3)
                        at += 1
                elif tokens[at] == ",":
                    at += 1
                else:
                    raise CannotRun(f"{path}: {instance} has a connection by order")
            module.instances[instance] = (cell, pins)
            at += 2
    return modules


# chain tracing

class Loads:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.pin_nets = {}
        for instance, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    indices = child.bits_of(pin)
                    if len(indices) != len(bits):
                        raise CannotRun(f"{instance}.{pin} has {len(bits)} bits for {len(indices)}")
                    names = indices
                else:
                    names = [pin] * len(bits)
                for name, bit in zip(names, bits):
                    bit = self.net(bit)
                    self.pin_nets[(instance, name)] = bit
                    self.loads.setdefault(bit, []).append((instance, name))
        self.outputs = {}
        for port in module.ports:
            if module.directions[port] == "output":
                for bit in module.bits_of(port):
                    self.outputs.setdefault(self.net(bit), []).append(bit)

    def net(self, bit):
        seen = set()
        while bit in self.module.aliases and bit not in seen:
            seen.add(bit)
            bit = self.module.aliases[bit]
        return bit

    def next_stops(self, bit):
        """Scan inputs of flops and blocks, and scan outputs, that a net reaches through buffers and inverters."""
        stops = []
        pending = [(self.net(bit), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                cell, _ = self.module.instances[instance]
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        stops.append(("block", (instance, pin), inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversions + bool(INVERTER.match(cell))))
        return stops


def walk(loads_of, module, start, prefix):
    """Follow one chain from an input port bit to an output port bit of its module."""
    loads = loads_of[module.name]
    flops = []
    blocks = []
    inversions = 0
    net = loads.net(start)
    visited = set()
    while True:
        stops = loads.next_stops(net)
        if len(stops) != 1:
            where = f"{prefix}{net}"
            if not stops:
                raise ChainFault(f"chain from {prefix}{start} ends at {where} after {len(flops)} flops")
            names = ", ".join(f"{kind} {prefix}{name}" for kind, name, _ in stops[:3])
            raise ChainFault(f"chain from {prefix}{start} forks at {where} into {names}")
        kind, name, through = stops[0]
        inversions += through
        if kind == "port":
            return flops, blocks, inversions, name
        if kind == "flop":
            if name in visited:
                raise ChainFault(f"chain from {prefix}{start} loops at {prefix}{name}")
            visited.add(name)
            flops.append(prefix + name)
            cell, pins = module.instances[name]
            output = "QN" if "QN" in pins else "Q"
            inversions += output == "QN"
            net = loads.pin_nets.get((name, output))
            if net is None:
                raise ChainFault(f"{prefix}{name} ({cell}) has no {output}")
            continue
        instance, pin = name
        child = loads_of[module.instances[instance][0]].module
        inner, inner_blocks, inner_inversions, end = walk(loads_of, child, pin, f"{prefix}{instance}/")
        flops += inner
        blocks += inner_blocks + [f"{prefix}{instance}"]
        inversions += inner_inversions
        net = loads.pin_nets.get((instance, end))
        if net is None:
            raise ChainFault(f"{prefix}{instance}/{end} is not connected")


def scan_flops(module, modules, prefix=""):
    found = []
    for instance, (cell, _) in module.instances.items():
        if cell in modules:
            found += scan_flops(modules[cell], modules, f"{prefix}{instance}/")
        elif SCAN_FLOP.match(cell):
            found.append(prefix + instance)
    return found


def plain_flops(module, modules):
    count = 0
    for cell, _ in module.instances.values():
        if cell in modules:
            count += plain_flops(modules[cell], modules)
        elif PLAIN_FLOP.match(cell):
            count += 1
    return count


# simulation

def cell_models(flow_home, work):
    """The kit's cell models in every threshold flavor, with 10 ps on flop outputs.

    With zero delays a flop behind a deeper branch of the clock tree would take
    its neighbour's new value, so every flop and latch output gets 10 ps here.
    """
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if len(sources) < 2 or not all(path.exists() for path in sources):
        raise CannotRun(f"no ASAP7 cell models in {folder}")
    target = work / "cells"
    target.mkdir(parents=True, exist_ok=True)
    written = []
    delayed = 0
    for path in sources:
        text = path.read_text(errors="replace")
        text, count = re.subn(r"^(\s*buf)\s*(\((Q|QN),)", r"\1 #(0.01) \2", text, flags=re.M)
        delayed += count
        for flavor in ("R", "L", "SL"):
            copy = target / f"{path.stem}_{flavor}.v"
            copy.write_text(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text, flags=re.M))
            written.append(copy)
    if delayed == 0:
        raise CannotRun(f"no flop outputs found in {folder}")
    return written


def write_bench(path, top, pattern_file, width, cycles, clock):
    ports = []
    for port in top.ports:
        direction = top.directions[port]
        if direction == "output":
            ports.append(f".{port} ({'scan_out' if port == 'scan_out' else ''})")
        elif port == "scan_in":
            ports.append(".scan_in (scan_in)")
        elif port == clock:
            ports.append(f".{port} (shift_clock)")
        elif port in ("scan_en", "scan_mode", "rst_n"):
            ports.append(f".{port} (1'b1)")
        else:
            ports.append(f".{port} ('0)")
    lines = [
        "`timescale 1ns/1ps",
        "module check_scan_shift_bench;",
        "  logic shift_clock = 1'b0;",
        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "  integer cycle;",
        "",
        f"  {top.name} dut (",
    ]
    lines += ["    " + port + "," for port in ports[:-1]] + ["    " + ports[-1], "  );", ""]
    lines += [
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #2.5;",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "      #2.5 shift_clock = 1'b1;",
        "      #5 shift_clock = 1'b0;",
        "    end",
        '    $display("SHIFTED %0d", cycle);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, timeout, what, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def write_netlist(odb, netlist, work, timeout):
    if not odb.exists():
        raise CannotRun(f"no database {odb}")
    script = work / f"{netlist.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                 timeout, "openroad", work / f"{netlist.stem}.openroad.log")
    if result.returncode != 0 or not netlist.exists():
        raise CannotRun(f"openroad could not write {netlist} from {odb}")


def database(flow, folder, level, stage):
    return (ROOT / flow / f"{folder}/results/asap7/{level}/base/{stage}.odb").resolve()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="cpr_subcarrier or sarnen_cpr")
    parser.add_argument("--stage", default="3_place", help="flow result whose database is read")
    parser.add_argument("--flow", default="build/flow", help="build folder that holds the levels' flow runs")
    parser.add_argument("--folder", help="the level's folder in the build folder (sarnen_cpr_shrunk for the shrunk "
                        "top); default: the level")
    parser.add_argument("--netlist", help="read this netlist instead of writing one from the database")
    parser.add_argument("--write-netlist", action="store_true", help="only write the netlists")
    parser.add_argument("--chains", type=int, default=8, help="chains of each level")
    parser.add_argument("--limit", type=int, default=600, help="most flops in one chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="default: build/checks/scan_LEVEL")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    folder = arguments.folder or arguments.level
    work = Path(arguments.work or ROOT / f"build/checks/scan_{folder}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlists of the level and of the blocks inside it
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.exists():
            raise CannotRun(f"no netlist {netlist}")
    else:
        netlist = work / f"{arguments.level}.v"
        write_netlist(database(arguments.flow, folder, arguments.level, arguments.stage), netlist, work,
                      arguments.timeout)
    modules = read_netlist(netlist, {})
    top = modules.get(arguments.level)
    if top is None:
        raise CannotRun(f"{netlist} has no module {arguments.level}")
    netlists = [netlist]
    masters = {cell for cell, _ in top.instances.values()}
    for block in sorted(masters):
        if "_ASAP7_75t_" in block or block in MACRO_MODELS:
            continue
        block_netlist = work / f"{block}.v"
        if not arguments.netlist or not block_netlist.exists():
            write_netlist(database(arguments.flow, block, block, arguments.stage), block_netlist, work,
                          arguments.timeout)
        read_netlist(block_netlist, modules)
        if block not in modules:
            raise CannotRun(f"{block_netlist} has no module {block}")
        netlists.append(block_netlist)
    if arguments.write_netlist:
        print(f"check_scan_shift: netlists written: {' '.join(map(str, netlists))}")
        return 0

    # chains
    loads_of = {name: Loads(module, modules) for name, module in modules.items()}
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CannotRun(f"{arguments.level} has no scan_in or scan_out port")
    if top.ranges.get("scan_in", (0, 0))[1] != 0:
        raise CannotRun("scan_in does not count from bit 0")
    starts = list(reversed(top.bits_of("scan_in")))
    chains = []
    faults = []
    for index, start in enumerate(starts):
        try:
            flops, blocks, inversions, end = walk(loads_of, top, start, "")
        except ChainFault as fault:
            faults.append(str(fault))
            continue
        chains.append((index, start, end, flops, blocks, inversions))
        if end != f"scan_out[{index}]":
            faults.append(f"{start} ends at {end}")
        if not flops:
            faults.append(f"{start} holds no flops")
        if len(flops) > arguments.limit:
            faults.append(f"{start} holds {len(flops)} flops, over {arguments.limit}")

    # chains of each level and flops left out
    levels = {}
    for index, start, end, flops, blocks, inversions in chains:
        owners = {flop.rpartition("/")[0] or arguments.level for flop in flops}
        if len(owners) > 1:
            faults.append(f"{start} runs through {', '.join(sorted(owners))}")
        for owner in owners:
            levels[owner] = levels.get(owner, 0) + 1
    for owner, count in sorted(levels.items()):
        if count != arguments.chains:
            faults.append(f"{owner} has {count} chains, not {arguments.chains}")
    every_flop = scan_flops(top, modules)
    chained = {flop for chain in chains for flop in chain[3]}
    left_out = [flop for flop in every_flop if flop not in chained]
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, first {left_out[0]}")
    plain = plain_flops(top, modules)

    if faults:
        print(f"check_scan_shift: FAIL, {folder}: {faults[0]}")
        for fault in faults[1:6]:
            print(f"  {fault}")
        return 1

    # shift a pseudo-random pattern through every chain at once
    width = len(starts)
    longest = max(len(chain[3]) for chain in chains)
    cycles = 2 * longest + 32
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    clock = "scan_clk" if "scan_clk" in top.ports else "clk"
    bench = work / "bench.sv"
    write_bench(bench, top, pattern_file, width, cycles, clock)
    models = cell_models(arguments.flow_home, work)
    binary = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-s", "check_scan_shift_bench", "-o", str(binary), str(bench)]
    command += [str(path) for path in models + list(MACRO_MODELS.values()) + netlists]
    result = run(command, arguments.timeout, "iverilog", work / "iverilog.log")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        raise CannotRun(f"iverilog failed: {' | '.join(errors[:3]) or 'see ' + str(work / 'iverilog.log')}")
    result = run(["vvp", "-n", str(binary)], arguments.timeout, "vvp", work / "vvp.log")

    outputs = {}
    shifted = None
    for line in result.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits
        elif line.startswith("SHIFTED "):
            shifted = int(line.split()[1])
    if result.returncode != 0 or shifted != cycles or len(outputs) != cycles:
        raise CannotRun(f"vvp ended early (exit {result.returncode}), see {work / 'vvp.log'}")

    report = []
    for chain, start, end, flops, blocks, inversions in chains:
        length = len(flops)
        misses = []
        for cycle in range(length, cycles):
            expected = str(pattern[cycle - length][chain] ^ (inversions & 1))
            seen = outputs[cycle][width - 1 - chain]
            if seen != expected:
                misses.append(cycle)
        where = f" in {blocks[0]}" if blocks else ""
        report.append(f"  {start} > {end}: {length} flops{where}, {cycles - length} bits compared, "
                      f"{len(misses)} wrong" + (f" from cycle {misses[0]}" if misses else ""))
        if misses:
            faults.append(f"{start} shifted {len(misses)} of {cycles - length} bits wrong")

    lengths = sorted(len(chain[3]) for chain in chains)
    summary = (f"{folder}, {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops (limit "
               f"{arguments.limit}), {len(chained)} scan flops, {plain} plain flops, {cycles} shift cycles")
    if faults:
        print(f"check_scan_shift: FAIL, {summary}: {faults[0]}")
        print("\n".join(report))
        return 1
    print(f"check_scan_shift: PASS, {summary}")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check_scan_shift: ERROR, {error}")
        sys.exit(2)
