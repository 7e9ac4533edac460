# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files. It comes in two revisions: the base, and the outline change
(`sarnen_cpr_shrunk`), whose north edge lies 14.04 um lower for the FEC decoder beside it.

**Release 1.0 is commit 18e0fe5.** `make signoff` from a clean checkout of that commit (run 18, runs/16-clean-signoff.rst) rebuilt the
partition, the base top and the outline change to GDS and their hand-off views, and `signoff` gave `SIGNOFF PASS` on
all three configurations, recorded in runs/signoff.csv; `signoff run --release` then passed on each of them. Later
commits change the order of the flow's sub-make calls, add a diagnosis script and update the records; they leave every
stage's inputs as they were, and they have not had a clean run of their own.

**The design is not signed off against all of its own targets.** Two of the project's own checks miss, both by a few
picoseconds and both with the cause found (see What is open): flat timing of both netlists on the base (-2.3 ps at
SS on the configuration input link, -0.9 ps from `dm1_ready` into `u_sc1`), and the outline change's flat clock levels
(its skewed link registers 57.6 ps from the flat mean, limit 55.6 ps). Every other own check passes on both revisions.
One step of run 18 was run by hand: the outline change's last recipe line (report and GDS merge), which a race in the
parallel make had stopped, as runs/16-clean-signoff.rst describes.

![base top after routing, run 18](runs/layout_top.png) ![outline-change revision, run 18](runs/layout_top_shrunk.png)

The released layouts of run 18. Left, the base top: four partitions in a 2x2 array, the deskew register files upright in
the north band, the combiner's cells in the spine and the horizontal channel. Right, the outline-change revision, 14.04
um lower, with the band cut to 35.64 um. Drawn by `scripts/layout_picture.tcl` from each revision's `6_final.odb`.

## RTL freeze and outline

The RTL is frozen as it stands in `rtl/` since commit 4a8b607, with the testbench of commit 63e0061. The first full pass
(runs 07 and 08) and the closure runs (09, 09b) asked for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test. One has been made since: flat timing of run 12a missed by 57.7 ps on `out_ready` into the output
FIFO's count compare, so the FIFO now forms its next count and almost-full flag for both outcomes of the read and lets
`out_ready` select (commit f01a97b, runs/13). The bench, coverage and mutant results did not change. The die outline that the partitions' 52% starting utilization gives is 238.776 x 280.8 um,
67,048.3 um2, a locked goal of both levels' sign-off (doc/plan.rst, section RTL freeze and outline).

## Targets and results

Figures of both revisions, from the run and commit named in the last column. Run 18 is the clean `make signoff` of
release 1.0 (commit 18e0fe5); its final layouts equal those of runs 17a and 17c (base) and 17d (outline change), whose
measurements beyond sign-off still stand for it.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3; 18 |
| estimation loop | at most 10 cycles | 9 register stages on the RTL and on both routed netlists | own check, 18 |
| scan shift | every chain shifts | 40 chains of the routed top, 202 to 433 flops, 0 wrong bits, both revisions | own check, 18 |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +3.6 ps functional, +7.2 ns shift (sign-off, extracted) | 18, 18e0fe5 (as 15) |
| partition hold at FF and SS | slack at least 0 | +6.5 ps functional and shift | 18 |
| top setup, 1.111 ns at SS | slack at least 0 | base +4.6 ps (30 registers on nine skew buffers); outline change +2.0 ps (12 registers on four) | 18, 18e0fe5 |
| top hold at SS, TT, FF | slack at least 0 | base +11.3 ps at FF, +24.8 ps at TT; outline change +8.5 ps at FF, +21.1 ps at TT | 18; TT from 17a, 17d |
| flat timing, both levels, SS and FF | slack at least 0 | base: setup **-2.3 ps** at SS at `cfg_in_data[6]` and **-0.9 ps** from `dm1_ready` into `u_sc1`, hold +4.5 ps at FF, shift passes; outline change: passes in both modes (setup +3.6 ps at SS, hold +6.5 ps at FF) | own check, 18 |
| top global route | no overflow | 0, resistance-aware, both revisions | 18 |
| top detailed route | no marker | 0 after routing, after both ECO passes and after the skew step in both revisions (the outline change's first ECO pass routed in new sessions); sign-off DRC passed | 18 |
| port registers' clock | within 55.6 ps of the mean | sign-off's port skew: base 44.5 ps, outline change 54.4 ps; flat clock levels: base 43.3 ps (SS) and 41.7 ps (FF), outline change **57.6 ps** at SS (9 skewed link registers over) and 47.2 ps at FF | 18, own check |
| insertion delay | partitions' registers at the top's mean (B4) | base: top's registers 646.9 to 713.4 ps from the `clk` port at SS, mean 668.9 ps, partitions' registers within 10.1 ps of the flat mean; outline change: 622.9 to 725.0 ps, mean 670.6 ps, partitions' registers -12.9 to +17.0 ps from the flat mean | 17a, 17d (layouts equal to 18's) |
| clock slew at typical | 60 ps | met (base 39.9 ps, outline change 29.2 ps) | 18 |
| data slew and capacitance | Liberty and SDC limits | met, the partitions' 80 ps input limit included | 18 |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 18 |
| top static IR drop | 1.5%, from the chip's M8 joins | base 0.91%, outline change 1.07%, with chip connections every 10 um on M7 straps twice as dense (1.34% in 12a) | 18 |
| summed IR drop | 2% | base 1.12% VDD, 1.16% VSS; outline change 1.31% VDD, 1.17% VSS | own check, 18 |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks, recorded; release bars: `SIGNOFF PASS`, 29 checks | 18, 18e0fe5 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, recorded; release bars: `SIGNOFF PASS`, 30 checks | 18, 18e0fe5 |
| outline-change revision | routed, `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, recorded; release bars: `SIGNOFF PASS`, 31 checks; die 63,695.9 um2 (goal 63,696); frozen logic and pin order against the base pass | 18, 18e0fe5 |
| hand-off views | both revisions | built by `make signoff` from the clean checkout (`build/flow/views/base`, `build/flow/views/shrunk`) | 18 |
| SLVT share | at most 25% per level | partition 0.0% placed; top 0.8% (217 of 27,694) final; outline change 1.4% (403 of 28,042) | own check, 18 |
| utilization | partition 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks kept (33.3%), no routed shape on them; open in the LEF views | 08d, views |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um, lanes 1 and 2 moved to their quarters' outer ends); routes | floorplan check, 11 |
| pins | sides and order as specified | passed on both final layouts; the outline change's final pins equal the base's (421 W/E/S pins, 264 north pins in order, 14.040 um lower) | own check, 18 |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3; 08d |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3; 08d |

Power from the bench's workload on the routed partition is 34.2 mW (run 18), about 13 mW of it in the register files (run 07c); the
routed top with its four partitions draws 175.2 mW, the outline change 174.9 mW (run 18). They rest on the register file's
typical-only model and are estimates.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones:

- Flat timing of both netlists on the base, functional mode at SS (own check): -2.3 ps at `cfg_in_data[6]` and -0.9 ps
  from `dm1_ready` into `u_sc1`'s FIFO (run 18); the outline change passes. Both paths' data and capture clock read as
  in sign-off. The flat session's port-budget reference, the register nearest the mean of all registers, lies in a
  partition, and its longer clock path spreads early to late by 109.2 ps against 97.8 ps for sign-off's reference at the
  top, so every input budget starts 6.9 ps later (`make -f checks.mk flat-reference-func-slow`, runs/16-clean-signoff.rst). Tried: link
  registers placed by their pins (runs 16a to 16d, global route overflowed), the skew step (runs 16 and 17), and skew
  cells graded to the need (run 18x, `runs/patches/18x-skew-graded-cells.patch`): the link then reads +3.2 ps flat and
  sign-off +5.6 ps, and the crossing stays at -0.9 ps, since its register lies inside the partition. Run 18x is not in
  the flow yet.
- Flat clock levels of the outline change (own check): its nine latest configuration input registers, which the skew
  step delayed, stand 57.6 ps from the flat mean of all registers at SS (limit 55.6 ps); sign-off's port skew, against
  the top's own registers, reads 54.4 ps and passes. The flat mean lies 3.1 ps before the top's own: the outline
  change's routed clock reaches `u_sc0` and `u_sc3` 13.6 ps earlier than the base's, and `u_sc2` 20.0 ps later, although
  the root stays where it was (review finding B4). Run 18y (a trial, not in the flow) put a buffer in front of those two
  clk pins: the flat clock levels then pass at 55.2 ps and sign-off's setup reads +4.1 ps, but flat timing misses by
  1.0 ps on the same link, since the later flat mean takes a later reference register. The link has no room left in
  the flat measures; the next step is its data path (the wire from the west pins and its hold buffers).
- Commit 1f2bccc (every ORFS call runs its targets in order) has not had a clean `make signoff` of its own; its stage
  inputs are those of release 1.0.
- The flow's SDC names its port-budget reference register after the clock tree, and sign-off chooses its own on the
  final layout, so input and output paths read a few ps apart (10 ps on the shrunk top's link, runs/15). The ECO and
  skew steps should read the constraints again on the extracted layout.
- Global routing of the top converges with little room: run 15's placement took 21 of its 30 rounds, and four other
  placements did not converge (runs 16a to 16d).
- Clock insertion: the top's registers lie 646.9 to 713.4 ps after the `clk` port at SS (mean 668.9 ps, runs 17a and
  18) against the plan's budget of 600 ps (doc/plan.rst, section Clock insertion budget).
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
| `make signoff` | partition, base top and shrunk top to GDS, the views, `signoff run --record` on all three configurations, the own checks of both revisions and the pin comparison, key lines into `runs/`; it fails unless every level says `SIGNOFF PASS` and every own check passes |
| `make checks` | the own checks: four-state reset, loop latency, scan shift on both levels |
| `make -f checks.mk check-flat-timing check-clock-levels FLAT_FLOW=PATH` | flat timing of both final netlists with each copy's SPEF, both modes at SS and FF; clock arrivals across the levels; `TOP_LEVEL=sarnen_cpr_shrunk` judges the shrunk revision, here and in the other final-layout checks |
| `make -f checks.mk flat-reference-func-slow FLAT_FLOW=PATH FLAT_PINS='PIN ...'` | a diagnosis, no check: the register that the SDC takes as the port budgets' reference in the flat session, with its early and late clock arrival beside the named pins (also the other modes and corners) |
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
`N passed, N failed`. On a clean clone with an empty `HOME` it took about 11 minutes (8 passed, 0 failed, commit 1f2bccc), most of it the
partition's synthesis and placement on 8 threads beside the mutant runs on 6. The views' M7 check runs on its two bad
abstracts there too (`make views-selftest`).
