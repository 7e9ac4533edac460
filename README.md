# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files.

**Status: not signed off.** The partition `cpr_subcarrier` passes sign-off on its own (`SIGNOFF PASS`, run 07d, flow of
commit a82d33a). The top is placed and has a clock tree but does not route yet, so the block as a whole is not signed off.
The figures below come from the commits and runs named beside them.

![top level after the clock tree, run 06c](runs/layout_top.png)

The top level after the clock tree (run 06c): four partitions in a 2x2 array, the deskew register files upright in the north
band, the combiner's cells in the spine and the horizontal channel. Drawn by `scripts/layout_picture.tcl`.

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3 |
| estimation loop | at most 10 cycles | 9 register stages (`make check-loop`) | own check, a82d33a |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +5.4 ps functional, +7.2 ns shift (sign-off, extracted) | 07c, a82d33a |
| partition hold at FF and SS | slack at least 0 | +6.4 ps functional, +15.9 ps shift | 07c, a82d33a |
| top setup, 1.111 ns at SS | slack at least 0 | +27.5 ps placed, ideal clocks; **-43.1 ps** after the clock tree, placement parasitics | 04b, 06c |
| top global route | no overflow | **2,719** at the platform's capacity | 06c |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 07c, a82d33a |
| top static IR drop | 1.5%, from the chip's M8 joins every 15 um | not measured (top not routed) | |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (DRC on 36 of 121 windows) | 07d, a82d33a |
| clock slew at typical | 60 ps | 26.2 ps (partition) | 07c |
| SLVT share | at most 25% per level | partition 0% at synthesis, 0.1% after the clock tree | 05 |
| partition utilization | 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks (33.3%) free of the block | 06a |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um) | floorplan check |
| pins | sides and order as specified | passed on both placed levels | floorplan check |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 06 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3 |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3 |

Power from the bench's workload on the routed partition is 34.4 mW (run 07c), about 13 mW of it in the register files; it rests on the
register file's typical-only model and is an estimate.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones:

- The top does not route. Its combiner's stage 8 (about 14,500 cells and 1,940 um2 after the carry-save change that met
  placement timing) does not fit the 12 um spine with the loop's buses (runs 04 and 06, review item B1). Fencing it into the
  channel halved the spine's cells but left an overflow of 2,719. The next step is in the RTL: add the pair sums in stage 8
  and take the Booth product in stage 9, which makes the loop 10 cycles, the limit, and needs the review that the
  requirements ask for on an architecture change.
- Not run yet: flat timing across both levels, insertion delay and skew at the port registers across levels (B4), the
  summed IR drop with the top's chip connections (B3), the top's scan shift on a routed netlist, the outline-change
  revision and the hand-off views. `runs/signoff.csv` holds the partition's figures only. The RTL is not frozen.
- Mutant survivors: the restart condition on the partition's slicer-level register cannot be shown at the top's ports,
  because the top holds `slicer_level_in` at the active level from a restart's launch and the words around the restart are
  dropped. A saturation term of the combiner's stage 9 (`g_coeff[0].negative`) changes E only for window sums beyond their
  reachable range, which a z3 proof with the partitions' bound showed. A gain-loop mutant (`estimate_live` stuck at 1) is
  decided equivalent in some runs and left undecided in others.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `cpr_pkg.sv` holds `JONES_WIDTH` (8); wrappers for the register file, clock gate, clock mux and reset synchronizer; `macros/` has the register file's behavioural model |
| `model/` | the Python reference model, its stimulus and vector generators, and the model's unit tests |
| `tb/` | the self-checking top-level testbench and its SystemVerilog reference |
| `flow/` | ORFS settings per level, the project's Tcl hooks (floorplan, pins, macros, power grid, scan, clock root, fences, repair) and the constraints by level and mode |
| `signoff/` | the sign-off configuration per level, the locked limits and the pending list |
| `scripts/` | the project's own checks and small flow scripts |
| `tests/cases/` | inputs that the project writes (model vectors, bad inputs for the own checks) |
| `runs/` | the table of runs (`table.rst`), a record of each run that decided something, and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3 with NumPy. `.ci/run` installs the Debian and Python packages and checks for the rest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing |
| `make place-cpr_subcarrier`, `make place-sarnen_cpr` | a level through placement |
| `make final-cpr_subcarrier`, `make final-sarnen_cpr` | a level to GDS |
| `make abstract ABSTRACT_SOURCE=6_final` | the partition's LEF and one Liberty view per corner, each in its own session |
| `make signoff` | both levels to GDS and `signoff run` on each |
| `make checks` | the own checks: four-state reset, loop latency, scan shift on both levels |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the model's tests |
| `python3 model/gen_cases.py` | regenerates the model vectors in `tests/cases/` |

`build/` holds every result and may be a link to a cache folder. Stages depend on the content of their inputs, so a run
restarts from the stage whose inputs changed. `signoff run signoff/cpr_subcarrier.toml -D flow=PATH` judges a flow run kept
in another build folder.

`make ci` runs the model's tests; `signoff run --only lock,design,bench,coverage,mutants` on the top (whose bench also tests
the partitions where they stand) and `--only lock,design,bench` on the partition; the partition's flow through placement
with its checks (unconstrained endpoints, constraints that match nothing, supplies, floorplan targets, a pin on the wrong
edge that the floorplan check must catch) and `signoff run --early` on both levels; then the four-state reset check, the
loop latency, the partition's scan shift simulation, and each own check on its bad input. It ends with a line
`N passed, N failed`. On a clean clone it took 21 minutes (7 passed, 0 failed, commit 3dc6ad3), most of it the partition's
synthesis and placement on 8 threads beside the mutant runs on 6.
