# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files.

**Status: not signed off.** The partition `cpr_subcarrier` passes sign-off (`SIGNOFF PASS`, run 07d). The base top
`sarnen_cpr` (run 12a, flow of commit 1bdfac7) fails sign-off on three items: setup misses by 1.7 ps on `dm1_ready`,
whose wire runs round a partition to `u_sc1/out_ready`; six clock trunk pins are over the 320 ps slew limit after the ECO
routed the whole top again for one marker; and the pending list still held the port registers' clock, which now passes.
Flat timing misses by 57.7 ps on the same crossings and by 7.2 ps of hold at FF on `cfg_in_data`. The ECO fixes for the
slew and the flat hold are committed but not yet run to the end: run 12c stopped at global route (runs/12). The
outline-change revision routes (run 11), but its sign-off, the hand-off views of the shrunk revision, `make signoff` from
a clean checkout and release 1.0 are open. The figures come from the runs and commits named beside them.

![top level after routing, run 09b](runs/layout_top.png)

The routed top (run 09b): four partitions in a 2x2 array, the deskew register files upright in the north band, the
combiner's cells in the spine and the horizontal channel. Drawn by `scripts/layout_picture.tcl`.

## RTL freeze and outline

The RTL is frozen as it stands in `rtl/` since commit 4a8b607, with the testbench of commit 63e0061. The first full pass
(runs 07 and 08) and the closure runs (09, 09b) asked for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test. The die outline that the partitions' 52% starting utilization gives is 238.776 x 280.8 um,
67,048.3 um2, a locked goal of both levels' sign-off (doc/plan.rst, section RTL freeze and outline).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3 |
| estimation loop | at most 10 cycles | 9 register stages on the RTL and on both routed netlists | own check, a82d33a; 09 |
| scan shift | every chain shifts | 40 chains of the routed top, 202 to 433 flops, 0 wrong bits | own check, 09 |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +5.4 ps functional, +7.2 ns shift (sign-off, extracted) | 07c, a82d33a |
| partition hold at FF and SS | slack at least 0 | +6.4 ps functional, +15.9 ps shift | 07c, a82d33a |
| top setup, 1.111 ns at SS | slack at least 0 | **-1.7 ps** on `dm1_ready` to `u_sc1/out_ready` (1 endpoint); every other path met; -46.8 ps in 09b | 12a, 1bdfac7 |
| top hold at SS, TT, FF | slack at least 0 | +10.3 ps at FF (+11.1 ps in 09b) | 12a |
| flat timing, both levels, SS and FF | slack at least 0 | setup **-57.7 ps** (`dm1_ready` into `u_sc1`, -56.1 ps `dm2_ready` into `u_sc2`), top to top +3.6 ps (-15.9 ps in 09b); hold **-7.2 ps** at FF on `cfg_in_data[21]`; shift passes | 12a, own check |
| top global route | no overflow | 0 | 08a to 09b |
| top detailed route | no marker | 1 marker (M4 spacing at `u_sc1`'s edge) after the ECO, sign-off DRC passed; 0 in 09b | 12a |
| port registers' clock | within 55.6 ps of the mean | met at every corner, 51.95 ps worst (56.1 ps at FF in 09b); the flat mean at FF sees 60.8 ps | 12a |
| insertion delay | partitions' registers at the top's mean (B4) | top's registers 574 to 703 ps from the `clk` port at SS, mean 605 ps (681 ps in 08e); partitions' registers within 7.3 ps of the flat mean | 09b, 09, own check |
| clock slew at typical | 60 ps | met (33.6 ps) | 12a |
| data slew and capacitance | Liberty and SDC limits | **6 clock trunk pins** over 320 ps (up to 365 ps) after the ECO routed every net again; met in 09b | 12a |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 07c, a82d33a |
| top static IR drop | 1.5%, from the chip's M8 joins | 1.34% VDD with chip connections every 10 um | 12a |
| summed IR drop | 2% | 1.58% VDD, 1.55% VSS (partition 0.24% plus top 1.34%) | own check, 09b |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (DRC on 36 of 121 windows) | 07d, a82d33a |
| top sign-off | `SIGNOFF PASS` | FAIL: 26 checks pass (IR, DRC, LVS, equivalence, hold, clocks, goals among them); slack, electrical and the old pending row open | 12a |
| outline-change revision | routed, `SIGNOFF PASS` | routed with 0 overflow and 0 markers; first sign-off on run 09b's base: setup **-78.2 ps** on `dm2_ready` (a crossing variant since dropped) and VDD drop **1.52%** at lane 3's register file; 28 checks pass, frozen, equivalence, LVS, DRC, electrical, clocks and the area goal among them | 11 |
| hand-off views | both revisions | `make views` writes them; base views built from run 09b (M7 check passed), shrunk none | 09b |
| SLVT share | at most 25% per level | partition 0.2% final; top 0.9% (252 of 27,392) | 07d, 08d |
| utilization | partition 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks kept (33.3%), no routed shape on them; open in the LEF views | 08d, views |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um, lanes 1 and 2 moved to their quarters' outer ends); routes | floorplan check, 11 |
| pins | sides and order as specified | passed on both final layouts; the shrunk top's final pins equal the base's (421 W/E/S pins, 264 north pins in order, 14.040 um lower) | own check, 11 |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3; 08d |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3; 08d |

Power from the bench's workload on the routed partition is 34.4 mW (run 07c), about 13 mW of it in the register files; the
routed top with its four partitions draws 175.5 mW (run 09b). Both rest on the register file's typical-only model and are
estimates.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones:

- Top setup: `dm1_ready` and `dm2_ready` enter on the south edge and feed the north partitions' `out_ready`. No wire crosses
  a partition, and the port's budget leaves about 107 ps from the pin to `out_ready`; run 12a's BUFx12f at the pin took
  100 ps and missed by 1.7 ps. Repeaters along the way were slower, and a BUFx24 driving the partition's pin stopped global
  route after repair (runs/12).
- Flat timing: the same crossings miss by about 56 ps more than at the top alone, inside the partition, where the view's
  setup at `out_ready` hides its derates and the skew of its own registers. No buffering at the top recovers that, so it
  needs a change of the port budget or of the partition's input path. Flat hold at FF on `cfg_in_data` (-7.2 ps) comes
  from the top's registers lying 18.5 ps after the partitions'; the ECO now balances against the mean with the partitions
  counted, not yet run to the end.
- Data slew: the ECO's second pass routed every net again for one marker and slowed the clock trunks; the ECO now routes
  only the nets that markers name and leaves a few survivors to sign-off's DRC.
- Clock insertion: the top's registers at 587 to 697 ps at SS (12a, flat check) against the plan's budget of 600 ps
  (doc/plan.rst, section Clock insertion budget).
- The outline-change revision routes and was signed off once on run 09b's base (run 11): setup on the `dm2_ready`
  crossing and a VDD drop of 1.52% at lane 3's register file (share 1.5%) fail there. It has not been built on a closed
  base, so the shrunk views and release 1.0 wait on it.
- `make signoff` has not run end to end from a clean checkout; its parts ran one by one in their build folders. At 8
  threads it takes about six hours (partition about an hour, each top about 1.5 hours, sign-off of the three about an hour).
- Mutant survivors: the restart condition on the partition's slicer-level register cannot be shown at the top's ports,
  because the top holds `slicer_level_in` at the active level from a restart's launch and the words around the restart are
  dropped. A saturation term of the combiner's stage 9 (`g_coeff[0].negative`) changes E only for window sums beyond their
  reachable range, which a z3 proof with the partitions' bound showed. A gain-loop mutant (`estimate_live` stuck at 1) is
  decided equivalent in some runs and left undecided in others.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`), the integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `cpr_pkg.sv` holds `JONES_WIDTH` (8); wrappers for the register file, clock gate, clock mux and reset synchronizer; `macros/` has the register file's behavioural model |
| `model/` | the Python reference model, its stimulus and vector generators, and the model's unit tests |
| `tb/` | the self-checking top-level testbench and its SystemVerilog reference |
| `flow/` | ORFS settings per level, the project's Tcl hooks (floorplan, pins, macros, power grid, scan, clock root, fences, repair) and the constraints by level and mode |
| `eco/` | the outline-change revision: the shrink script on the base's placed database, its flow settings and make stages |
| `signoff/` | the sign-off configuration per level and for the shrunk top, the locked limits and the pending list |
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
| `make shrunk` | the outline-change revision: an ECO from the base's placed database to its own GDS in `build/flow/sarnen_cpr_shrunk` |
| `make views` | the hand-off views of both revisions (GDS, LEF with the chip's M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/flow/views/base` and `build/flow/views/shrunk`; `make views-base` or `make views-shrunk` builds one |
| `make signoff` | partition, base top and shrunk top to GDS, the views, `signoff run --record` on all three configurations, the own checks of both revisions and the pin comparison, key lines into `runs/`; it fails unless every level says `SIGNOFF PASS` |
| `make checks` | the own checks: four-state reset, loop latency, scan shift on both levels |
| `make -f checks.mk check-flat-timing check-clock-levels FLAT_FLOW=PATH` | flat timing of both final netlists with each copy's SPEF, both modes at SS and FF; clock arrivals across the levels; `TOP_LEVEL=sarnen_cpr_shrunk` judges the shrunk revision, here and in the other final-layout checks |
| `make -f checks.mk check-pins-shrunk FINAL_FLOW=PATH` | the shrunk top's pins against the base's (west, east and south exactly, north in order and x) |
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
`N passed, N failed`. On a clean clone with an empty `HOME` it took about 14 minutes (8 passed, 0 failed, commit 352f6ec), most of it the
partition's synthesis and placement on 8 threads beside the mutant runs on 6. The views' M7 check runs on its two bad
abstracts there too (`make views-selftest`).
