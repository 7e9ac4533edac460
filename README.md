# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files.

**Status: not signed off.** The partition `cpr_subcarrier` passes sign-off (`SIGNOFF PASS`, run 07d, judged again on
the same layout in this pass). The top `sarnen_cpr` has been through its first full pass to GDS (run 08e, flow of commit
7cd5b24): `signoff run` passes 25 of its checks, IR drop, DRC, LVS, routing and equivalence among them, and leaves slack,
clocks and electrical open, each in `signoff/pending` with its figure. The RTL is frozen (see below). The figures come from
the runs and commits named beside them.

![top level after routing, run 08e](runs/layout_top.png)

The routed top (run 08e): four partitions in a 2x2 array, the deskew register files
upright in the north band, the combiner's cells in the spine and the horizontal channel. Drawn by `scripts/layout_picture.tcl`.

## RTL freeze and outline

The RTL is frozen as it stands in `rtl/` since commit 4a8b607, with the testbench of commit 63e0061. The first full pass
(runs 07 and 08) asked for no RTL change: the spine's routing was cured in the flow. A later RTL change needs a reason from
a report, a review or a failing test. The die outline that the partitions' 52% starting utilization gives is 238.776 x
280.8 um, 67,048.3 um2 (doc/plan.rst, section RTL freeze and outline).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3 |
| estimation loop | at most 10 cycles | 9 register stages on the RTL and on both routed netlists | own check, a82d33a; 08d |
| scan shift | every chain shifts | 40 chains of the routed top, 202 to 433 flops, 0 wrong bits; 8 of the partition | own check, 08d |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +5.4 ps functional, +7.2 ns shift (sign-off, extracted) | 07c, a82d33a |
| partition hold at FF and SS | slack at least 0 | +6.4 ps functional, +15.9 ps shift | 07c, a82d33a |
| top setup, 1.111 ns at SS | slack at least 0 | **-63.5 ps** (clock gate enables, 19 endpoints); -144.6 ps in 08a | 08e, 7cd5b24 |
| top hold at SS, TT, FF | slack at least 0 | **-8.7 ps** at TT (`cfg_in_data`, up to 9 endpoints) | 08e |
| flat timing, both levels, SS and FF | slack at least 0 | setup **-93.1 ps**; hold **-8.8 ps** at FF (top to top); inside the partitions +5.4 ps setup, +10.4 ps hold | 08e, 08d, own check |
| top global route | no overflow | 0 (2,719 in run 06c) | 08a to 08d |
| top detailed route | no marker | 0 markers | 08e |
| port registers' clock | within 55.6 ps of the mean | **62.5 ps** at SS, 66.1 ps at FF (12 registers of lane 3); 137.7 ps before balancing | 08e, 08a |
| insertion delay, partitions | their registers at the top's mean (B4) | 498 to 526 ps at the clk pins, registers -18.1 to +9.5 ps from the flat mean at SS | 08e, own check |
| clock slew at typical | 60 ps | partition 26.2 ps; top **81.3 ps** at one pin (`rst_spine`) | 07c, 08e |
| data slew and capacitance | Liberty and SDC limits | **15 pins** over 320 ps at SS (worst 589 ps) | 08e |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 07c, a82d33a |
| top static IR drop | 1.5%, from the chip's M8 joins | 1.34% VDD, 1.31% VSS with chip connections every 10 um (1.52% at 12 um in 08d) | 08e |
| summed IR drop | 2% | 1.58% VDD, 1.55% VSS (partition 0.24% plus top 1.34%) | own check, 08e |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (DRC on 36 of 121 windows) | 07d, a82d33a |
| top sign-off | `SIGNOFF PASS` | FAIL: 25 checks pass, slack, clocks and electrical open | 08e |
| SLVT share | at most 25% per level | partition 0.2% final; top 0.9% (252 of 27,392) | 07d, 08d |
| utilization | partition 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks kept (33.3%), no routed shape on them | 08d, own check |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um) | floorplan check |
| pins | sides and order as specified | passed on both final layouts | own check |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3; 08d |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3; 08d |

Power from the bench's workload on the routed partition is 34.4 mW (run 07c), about 13 mW of it in the register files; the
routed top with its four partitions draws 175.8 mW (run 08e). Both rest on the register file's typical-only model and are
estimates.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones:

- Top setup and hold. The clock gates' enables miss by 63.5 ps: the gates stand upstream of the leaf balancing buffers,
  so their clock arrives about 450 ps before the leaves and the enables have about half a period. The balance should delay
  the gates with their branches. Hold misses by 8.7 ps on `cfg_in_data` after the ECO's full reroute.
- Clocks and slew: lane 3's input registers 62.5 to 66.1 ps from the mean (the balance target sat at that latest leaf),
  one clock pin at 81.3 ps of slew, 15 data pins over the slew limit.
- The chip connection pitch (10 um) is derived in doc/plan.rst from the routed top's drop.
- Not run yet: the outline-change revision and the hand-off views, and `make signoff` end to end from a clean checkout (its
  parts ran one by one in this pass).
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
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks on the final layouts, key lines into `runs/` |
| `make checks` | the own checks: four-state reset, loop latency, scan shift on both levels |
| `make -f checks.mk check-flat-timing check-clock-levels FLAT_FLOW=PATH` | flat timing of both final netlists with each copy's SPEF, both modes at SS and FF; clock arrivals across the levels |
| `make -f checks.mk check-final-sarnen_cpr FINAL_FLOW=PATH` | utilization, SLVT share, pins and free M7 tracks on a final layout (also `check-final-cpr_subcarrier`) |
| `make -f checks.mk check-ir-sum` | both levels' drops from their sign-off reports, added per rail |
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
