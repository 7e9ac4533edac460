# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files.

**Status: the partition, the base top and the outline-change revision each pass sign-off on hand-run copies of this
flow's build folders; flat timing misses by 2.3 ps at SS on the base and the outline change's flat clock levels by
2.0 ps; `make signoff` from a clean checkout and release 1.0 are open.** Figures come from the runs and commits named beside them:

- Partition: run 15, `SIGNOFF PASS`, 28 checks (setup +3.6 ps, hold +6.5 ps, IR 0.24%), recorded. A clean checkout of
  commit a433009 rebuilt its ECO figure for figure (runs/15).
- Base top: run 17a (`build/top/y`, run 15's routed top and run 16's ECO result with the skew step of commit b8f39ee),
  `SIGNOFF PASS`, 29 checks, recorded: setup +4.6 ps at SS, hold +11.3 ps at FF, port skew 44.5 ps, IR 0.91%.
  Run 17c (`build/top/y2`) repeats its skew step with commit 14daf33 at the flow's 7 threads: the same 30 registers, and
  `SIGNOFF PASS` with the same figures, recorded.
- Outline-change revision: run 17d (`build/top/x3`, run 16's shrunk route with the ECO of commit a433009 and the skew
  step of commit 14daf33), `SIGNOFF PASS`, 30 checks, recorded: setup +2.0 ps at SS, hold +8.5 ps at FF, port skew
  54.4 ps, IR 1.07%, die 63,695.9 um2. The ECO had stuck at 971 router markers in runs 15 and 16; it now routes
  in a new session once the router has stopped with DRT-1231 (runs/15), and came to 0 markers in both passes.
- Flat timing of both netlists (own check) misses in the functional mode at SS: by 2.3 ps on the configuration input
  link and 0.9 ps from `dm1_ready` into `u_sc1` on the base (run 17a); it passes on the outline change (run 17d). The flat
  clock levels pass on the base and miss on the outline change by 2.0 ps at SS (its skewed link registers 57.6 ps from
  the flat mean, where sign-off's port skew reads 54.4 ps). The pin comparison, the final targets and the summed IR drop
  pass on both.
- `make signoff` from a clean checkout: started on commits b8f39ee and a433009 in this session and stopped each time for
  a fix to the flow (the partition's ECO of a433009 came out figure for figure as run 15's); it has not run end to end
  on the present commit, so nothing is released.

![top level after routing, run 15](runs/layout_top.png) ![outline-change revision, run 17d](runs/layout_top_shrunk.png)

The routed top (left, run 15; runs 16 and 17 add the skew buffers): four partitions in a 2x2 array, the deskew register
files upright in the north band, the combiner's cells in the spine and the horizontal channel. Right, the
outline-change revision of run 17d, 14.04 um lower, with the band cut to 35.64 um. Drawn by `scripts/layout_picture.tcl`.

## RTL freeze and outline

The RTL is frozen as it stands in `rtl/` since commit 4a8b607, with the testbench of commit 63e0061. The first full pass
(runs 07 and 08) and the closure runs (09, 09b) asked for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test. One has been made since: flat timing of run 12a missed by 57.7 ps on `out_ready` into the output
FIFO's count compare, so the FIFO now forms its next count and almost-full flag for both outcomes of the read and lets
`out_ready` select (commit f01a97b, runs/13). The bench, coverage and mutant results did not change. The die outline that the partitions' 52% starting utilization gives is 238.776 x 280.8 um,
67,048.3 um2, a locked goal of both levels' sign-off (doc/plan.rst, section RTL freeze and outline).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3 |
| estimation loop | at most 10 cycles | 9 register stages on the RTL and on both routed netlists | own check, a82d33a; 09 |
| scan shift | every chain shifts | 40 chains of the routed top, 202 to 433 flops, 0 wrong bits | own check, 09 |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +3.6 ps functional, +7.2 ns shift (sign-off, extracted) | 15, 0fef830 |
| partition hold at FF and SS | slack at least 0 | +6.5 ps functional and shift | 15, 0fef830 |
| top setup, 1.111 ns at SS | slack at least 0 | base +4.6 ps (sign-off, extracted; 30 registers on nine skew buffers); outline change +2.0 ps (-10.0 ps in run 17b before the skew step took its configuration link) | 17a, b8f39ee; 17d, 14daf33 |
| top hold at SS, TT, FF | slack at least 0 | base +11.3 ps at FF, +24.8 ps at TT; outline change +8.5 ps at FF, +21.1 ps at TT | 17a; 17d |
| flat timing, both levels, SS and FF | slack at least 0 | base: setup **-2.3 ps** at SS at `cfg_in_data[6]` and **-0.9 ps** from `dm1_ready` into `u_sc1` (the top reads +6.5 ps there through the partition's view), hold +4.5 ps at FF, shift passes; outline change: passes in both modes at SS and FF (setup +3.6 ps at SS, hold +6.5 ps at FF) | 17a; 17d, own check |
| top global route | no overflow | 0, resistance-aware | 08a to 15 |
| top detailed route | no marker | 0 after routing, after both ECO passes and after the skew step in both revisions (the outline change's ECO routed in new sessions); sign-off DRC passed | 17a, 17d |
| port registers' clock | within 55.6 ps of the mean | sign-off's port skew: base 44.5 ps, outline change 54.4 ps; flat clock levels: base 43.3 ps (SS) and 41.7 ps (FF), outline change **57.6 ps** at SS (9 skewed link registers over) and 47.2 ps at FF | 17a; 17d, own check |
| insertion delay | partitions' registers at the top's mean (B4) | base: top's registers 646.9 to 713.4 ps from the `clk` port at SS, mean 668.9 ps, partitions' registers within 10.1 ps of the flat mean; outline change: 622.9 to 725.0 ps, mean 670.6 ps, partitions' registers -12.9 to +17.0 ps from the flat mean | 17a, 17d, own check |
| clock slew at typical | 60 ps | met (base 39.9 ps, outline change 29.2 ps) | 17a, 17d |
| data slew and capacitance | Liberty and SDC limits | met, the partitions' 80 ps input limit included | 16 |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 15 |
| top static IR drop | 1.5%, from the chip's M8 joins | base 0.91%, outline change 1.07%, with chip connections every 10 um on M7 straps twice as dense (1.34% in 12a) | 17a, 17d |
| summed IR drop | 2% | base 1.12% VDD, 1.16% VSS (partition 0.24% plus top 0.88% and 0.91%); outline change 1.31% VDD, 1.17% VSS (top 1.07% and 0.93%) | own check, 17a, 17d |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks, recorded | 15 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, recorded (run 17c, the committed skew step at the flow's 7 threads: `SIGNOFF PASS`, 29 checks, the same figures, recorded) | 17a, b8f39ee; 17c, 14daf33 |
| outline-change revision | routed, `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, recorded; die 63,695.9 um2 (goal 63,696); run 17b, before the skew step took the link, failed setup by 10.0 ps | 17d, a433009 and 14daf33 |
| hand-off views | both revisions | `make views` writes them; built from the copies of runs 17c (base) and 17d (outline change), not from a clean build | 17c, 17d |
| SLVT share | at most 25% per level | partition 0.0% placed; top 0.8% (217 of 27,694) final; outline change 1.4% (403 of 28,042) | 17a, 17d |
| utilization | partition 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks kept (33.3%), no routed shape on them; open in the LEF views | 08d, views |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um, lanes 1 and 2 moved to their quarters' outer ends); routes | floorplan check, 11 |
| pins | sides and order as specified | passed on both final layouts; the outline change's final pins equal the base's (421 W/E/S pins, 264 north pins in order, 14.040 um lower) | own check, 17b, 17d |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3; 08d |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3; 08d |

Power from the bench's workload on the routed partition is 34.4 mW (run 07c), about 13 mW of it in the register files; the
routed top with its four partitions draws 175.5 mW (run 09b). Both rest on the register file's typical-only model and are
estimates.

## What is open

Every open item stands in `signoff/pending` with its figure. The main ones:

- `make signoff` has not run end to end from a clean checkout on the present commit. The flow changed three times in
  this session (commits b8f39ee, a433009, 14daf33), each change found on hand-run copies, and the clean runs started on
  the first two were stopped for the next change. The sign-off figures above come from copies of run 15's and run 16's
  build folders with this flow's final stage run by hand in the order that `make` runs it, not from one clean build, and
  no release was cut.
- Flat timing of both netlists in the functional mode at SS: -2.3 ps at `cfg_in_data[6]` and -0.9 ps from `dm1_ready`
  into `u_sc1`'s FIFO on the base (run 17a); the outline change passes (run 17d). The link's registers stand 85 to 112 um from their west
  pins; four placements that moved them there overflowed in global routing (runs 16a to 16d), and the skew step is bound
  by the port registers' 55.6 ps window. The crossing's loss lies inside the partition, where its view reads 7 ps better
  than flat timing.
- Flat clock levels of the outline change: its nine latest configuration input registers, which the skew step delayed,
  stand 57.6 ps from the flat mean of all registers at SS (limit 55.6 ps); sign-off's port skew, against the top's own
  registers, reads 54.4 ps and passes. The flat mean lies about 3 ps before the top's own, pulled by the partitions'
  registers, and the skew step measures its window against the top's registers only.
- The flow's SDC names its port-budget reference register after the clock tree, and sign-off chooses its own on the
  final layout, so input and output paths read a few ps apart (10 ps on the shrunk top's link, runs/15). The ECO and
  skew steps should read the constraints again on the extracted layout.
- Global routing of the top converges with little room: run 15's placement took 21 of its 30 rounds, and four other
  placements did not converge (runs 16a to 16d).
- Clock insertion: the top's registers lie 646.9 to 713.4 ps after the `clk` port at SS in run 17a (mean 668.9 ps)
  against the plan's budget of 600 ps (doc/plan.rst, section Clock insertion budget).
- `runs/signoff.csv` holds the partition's run 15, the base's run 17c and the outline change's run 17d, each recorded by
  `signoff run --record` on its copy. `runs/signoff_*.txt` and `runs/own_checks.txt` still come from an older
  `make signoff`; this session's sign-offs and own checks ran directly, and runs/15 gives their figures.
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
