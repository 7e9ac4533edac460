#!/usr/bin/env python3
"""Four-state reset simulation of the top level in Icarus: no control state is unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_CELLS = ["ICGx2_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AO22x2_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R",
             "TIELOx1_ASAP7_75t_R"]
RESET_CYCLES = 16
CHECKED_CYCLES = 24

CONTROL_OUTPUTS = [f"eq{k}_ready" for k in range(4)] + [f"dm{k}_valid" for k in range(4)] + [
    "cfg_in_ready",
    "cfg_out_valid",
]

TOP_REGISTERS = [
    "rst_spine",
    "rst_local",
    "u_advance.adv_spine",
    "u_advance.restart_spine",
    "u_advance.adv_local",
    "u_advance.restart_local",
    "u_advance.restart_pending",
    "u_advance.active_window",
    "u_advance.active_slicer",
    "u_advance.active_step",
    "u_config.state",
    "u_config.reply_busy",
    "u_config.enable",
    "u_config.window_code",
    "u_config.adv_count",
    "u_config.restart_adv",
    "u_config.u_input.main_valid",
    "u_config.u_input.skid_valid",
    "u_config.u_output.main_valid",
    "u_config.u_output.skid_valid",
    "u_combiner.north_full",
    "u_combiner.south_full",
    "u_combiner.product_full",
    "u_combiner.estimate_live",
    "u_combiner.estimate",
    "u_gain_loop.counter",
    "u_gain_loop.gain",
    "u_gain_loop.digit_negative",
    "u_gain_loop.digit_one",
    "u_gain_loop.digit_two",
    "u_gain_loop.gain_top",
]

LANE_REGISTERS = [
    "input_valid",
    "ready_q",
    "count",
    "discard_count",
    "write_pointer",
    "read_pointer",
    "word_valid",
]

PARTITION_REGISTERS = [
    "rst_local",
    "adv_local",
    "restart_local",
    "window_code",
    "slicer_level",
    "u_valid.line",
    "u_sums.fill",
    "u_sums.full",
    "u_sums.sums",
    "u_trail.write_address",
    "u_trail.read_address",
    "u_await.write_address",
    "u_await.read_address",
    "u_fifo.write_pointer",
    "u_fifo.read_pointer",
    "u_fifo.count",
    "u_fifo.out_valid",
    "u_fifo.out_afull",
]


class CannotRun(Exception):
    pass


def watched_signals():
    names = list(CONTROL_OUTPUTS) + list(TOP_REGISTERS)
    for k in range(4):
        names += [f"u_deskew{k}.{name}" for name in LANE_REGISTERS]
    for k in range(4):
        names += [f"u_sc{k}.{name}" for name in PARTITION_REGISTERS]
    return names


def kit_models(flow_home):
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    found = {}
    for path in sorted(folder.glob("asap7sc7p5t_*.v")):
        text = path.read_text(errors="replace")
        for cell in KIT_CELLS:
            if re.search(rf"^\s*module\s+{cell}\b", text, re.M):
                found.setdefault(cell, path)
    missing = [cell for cell in KIT_CELLS if cell not in found]
    if missing:
        raise CannotRun(f"no model of {', '.join(missing)} in {folder}")
    return sorted(set(found.values()))


def rtl_sources(work, patch, design_file):
    design = json.loads((ROOT / design_file).read_text())
    files = list(design["files"]) + ["rtl/macros/fakeregfile_128x64.sv"]
    if patch is None:
        return design, [ROOT / name for name in files]

    # The patch is applied to a scratch copy, never to the checkout.
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    result = subprocess.run(
        ["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
        capture_output=True,
        text=True,
    )
    if result.returncode != 0:
        raise CannotRun(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return design, [copy / name for name in files]


def write_bench(path, top, period_ns, signals):
    half = period_ns / 2
    lines = [
        "`timescale 1ns/1ps",
        "module check_reset_x_bench;",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  integer cycle;",
        "  integer unknown;",
        "",
    ]

    # Readies are held low so that a register without reset keeps its X
    # instead of being flushed by a handshake.
    ports = [
        ".clk (clk)",
        ".rst_n (rst_n)",
        ".scan_clk (1'b0)",
        ".scan_mode (1'b0)",
        ".scan_en (1'b0)",
        ".scan_in ('0)",
        ".scan_out ()",
        ".cfg_id (4'h5)",
        ".cfg_in_valid (1'b0)",
        ".cfg_in_data ('0)",
        ".cfg_in_ready ()",
        ".cfg_out_valid ()",
        ".cfg_out_data ()",
        ".cfg_out_ready (1'b0)",
    ]
    for k in range(4):
        ports += [f".eq{k}_valid (1'b0)", f".eq{k}_data ('0)", f".eq{k}_ready ()"]
        ports += [f".dm{k}_valid ()", f".dm{k}_data ()", f".dm{k}_ready (1'b0)"]
    lines += [f"  {top} dut ("] + ["    " + port + "," for port in ports[:-1]] + ["    " + ports[-1], "  );", ""]

    lines += [
        f"  always #{half:.4f} clk = ~clk;",
        "",
        "  initial begin",
        "    unknown = 0;",
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        f"    for (cycle = 0; cycle < {CHECKED_CYCLES}; cycle++) begin",
        "      @(negedge clk);",
    ]
    for name in signals:
        lines += [
            f"      if ($isunknown(dut.{name})) begin",
            "        unknown++;",
            f'        $display("UNKNOWN %0d {name} %b", cycle, dut.{name});',
            "      end",
        ]
    lines += [
        "    end",
        '    $display("CHECKED %0d %0d", cycle, unknown);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", help="apply this patch to a scratch copy of the RTL first")
    parser.add_argument("--design", default="design.json", help="design description naming the RTL")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_x"))
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design, sources = rtl_sources(work, arguments.patch, arguments.design)
    models = kit_models(arguments.flow_home)
    clock = next((entry for entry in design["clocks"] if entry["port"] == "clk"), None)
    if clock is None:
        raise CannotRun("design.json has no clock on port clk")

    signals = watched_signals()
    bench = work / "bench.sv"
    write_bench(bench, design["top"], float(clock["period_ns"]), signals)

    # compile
    binary = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-s", "check_reset_x_bench", "-o", str(binary), str(bench)]
    command += [str(path) for path in sources + models]
    result = run(command, arguments.timeout, "iverilog")
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        raise CannotRun(f"iverilog failed: {' | '.join(errors[:3]) or 'see ' + str(work / 'iverilog.log')}")

    # simulate
    result = run(["vvp", "-n", str(binary)], arguments.timeout, "vvp")
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    unknown = []
    checked = None
    for line in result.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            _, cycle, name, value = line.split()
            unknown.append((int(cycle), name, value))
        elif line.startswith("CHECKED "):
            checked = int(line.split()[1])
    if result.returncode != 0 or checked != CHECKED_CYCLES:
        raise CannotRun(f"vvp ended early (exit {result.returncode}), see {work / 'vvp.log'}")

    names = sorted({name for _, name, _ in unknown})
    if names:
        first = min(unknown)
        print(
            f"check_reset_x: FAIL, {len(names)} of {len(signals)} control signals unknown after a "
            f"{RESET_CYCLES}-cycle reset, first {first[1]} = {first[2]} in cycle {first[0]} after release"
        )
        for name in names[:10]:
            print(f"  {name}")
        return 1
    print(
        f"check_reset_x: PASS, {len(signals)} control signals known in each of {CHECKED_CYCLES} cycles "
        f"after a {RESET_CYCLES}-cycle reset"
    )
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"check_reset_x: ERROR, {error}")
        sys.exit(2)
