# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files.

**Status: the partition and the base top pass sign-off; the outline-change revision, a clean `make signoff` and release
1.0 are open.** Run 16 (build copy `build/top/q`, flow of commit 9a6ec77) is run 15's routed top with the final stage's new
useful-skew step (`flow/scripts/skew.tcl`) applied to its unchanged ECO result, the step and the final report run by hand
on the copy in the order that `make final` runs them. It gives `SIGNOFF PASS` on `sarnen_cpr`, 29 checks, recorded into
runs/signoff.csv: setup +2.2 ps at SS, hold +7.7 ps at FF, static IR 0.91%, port skew 47.3 ps, DRC and LVS clean, and
levels passed against the partition's recorded run 15 (`SIGNOFF PASS`, 28 checks: setup +3.6 ps, hold +6.5 ps, IR 0.24%).
The skew step gave seven registers a later clock from four BUFx6f, five of them on the configuration input link that had
missed by 18.0 ps; four placements that would have moved that link to its pins did not route (runs/14). Flat timing of
both netlists passes at FF in both modes and in shift at SS, and misses in the functional mode at SS: by 3.8 ps on the
configuration input link and by 0.7 ps from `dm1_ready` into `u_sc1`, 7 ps worse than the top reads through the
partition's view. Clock levels, the summed IR drop, the final targets, scan shift and the loop latency pass on it.
The outline-change revision (run 16 shrunk, `build/top/o/sarnen_cpr_shrunk`, run 15's shrunk route with this flow's final
stage) met the same 971 router markers in its ECO's first pass as in run 15. Neither routing the named nets again nor routing
every net again mended them (971 each time), and its second pass met them again; it was still in its ECO when these
figures were taken, so it has no sign-off or views.
`make signoff` from a clean checkout of commit 9a6ec77 was started in this session. It rebuilt the partition and the base
top bit for bit equal to runs 15 and 16 (the partition's `6_final.def`, the top's `6_final.def` and `6_final.v`), and was in
the shrunk top's ECO when these figures were taken, so it has not finished. The figures come from the
runs and commits named beside them.

![top level after routing, run 15](runs/layout_top.png)

The routed top (run 15; run 16 adds four clock buffers to it): four partitions in a 2x2 array, the deskew register files upright in the north band, the
combiner's cells in the spine and the horizontal channel. Drawn by `scripts/layout_picture.tcl`.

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
| top setup, 1.111 ns at SS | slack at least 0 | +2.2 ps (sign-off, extracted); the configuration input link's five failing registers and two of the combiner's on four skew buffers; run 15 missed by 18.0 ps | 16, 9a6ec77 |
| top hold at SS, TT, FF | slack at least 0 | +7.7 ps at FF, +28.5 ps at TT | 16 |
| flat timing, both levels, SS and FF | slack at least 0 | setup **-3.8 ps** at SS on the configuration input link (`cfg_in_data[14]`) and **-0.7 ps** from `dm1_ready` into `u_sc1` (the top reads +6.5 ps there through the partition's view); hold +0.6 ps at FF (+0.8 ps in shift); shift at SS passes | 16, own check |
| top global route | no overflow | 0, resistance-aware | 08a to 15 |
| top detailed route | no marker | 0 after routing, after both ECO passes and after the skew step; sign-off DRC passed | 16 |
| port registers' clock | within 55.6 ps of the mean | sign-off's port skew 47.3 ps (61.0 ps with a BUFx4 as skew buffer, which failed); flat clock levels 45.6 ps (SS) and 44.3 ps (FF) from the flat mean | 16 |
| insertion delay | partitions' registers at the top's mean (B4) | top's registers 637.6 to 723.0 ps from the `clk` port at SS, mean 675.7 ps; partitions' registers within 10.2 ps of the flat mean | 16, own check |
| clock slew at typical | 60 ps | met (29.5 ps) | 16 |
| data slew and capacitance | Liberty and SDC limits | met, the partitions' 80 ps input limit included | 16 |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 15 |
| top static IR drop | 1.5%, from the chip's M8 joins | 0.91% with chip connections every 10 um on M7 straps twice as dense (1.34% in 12a) | 16 |
| summed IR drop | 2% | 1.12% VDD, 1.16% VSS (partition 0.24% plus top 0.88% and 0.91%) | own check, 16 |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks, recorded | 15 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, recorded | 16, 9a6ec77 |
| outline-change revision | routed, `SIGNOFF PASS` | runs 15 and 16: global route 0 overflow, detailed route 0 markers; its ECO meets 971 router markers that no reroute mends (904 where no cell changed), so no final layout or sign-off yet; run 11's sign-off on run 09b's base failed setup and a 1.52% VDD drop | 16, 11 |
| hand-off views | both revisions | `make views` writes them; base views built from run 16, shrunk none | 16 |
| SLVT share | at most 25% per level | partition 0.0% placed; top 0.8% (217 of 27,689) final | 16 |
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

- Flat timing of both netlists in the functional mode at SS: -3.8 ps on the configuration input link (10 endpoints into
  `u_config.u_input`) and -0.7 ps from `dm1_ready` into `u_sc1`'s FIFO (run 16). The link's registers stand 85 to 112 um
  from their west pins; four placements that moved them there overflowed in global routing at the spine's crossings
  (runs/14), and the skew step's setup target is held back by the port registers' 55.6 ps limit. The crossing's loss lies
  inside the partition, where its view reads 7 ps better than flat timing.
- Global routing of the top converges with little room: run 15's placement took 21 of its 30 rounds, and four other
  placements did not converge (runs 16a to 16d). Any change ahead of routing should be judged there first.
- The ECO stage stops after two passes, and its incremental detailed route can stick on markers that it does not mend
  (the shrunk top's 971 in runs 15 and 16); the second call after a DRT-1231 starts from an unchanged database, so that
  is not the cause.
- The outline-change revision: its ECO meets 971 router markers that neither the incremental route nor routing the named
  nets or every net again mends, 904 of them where no cell changed; its sign-off, views and release 1.0 are open.
- `make signoff` has not yet finished from a clean checkout. Run 16's sign-off ran on a copy of run 15's build folder; the
  clean checkout's build of the same commit gave the same partition and base top, bit for bit, but waits on the shrunk top.
- Clock insertion: the top's registers lie 637.6 to 723.0 ps after the `clk` port at SS in run 16 (mean 675.7 ps, flat
  check) against the plan's budget of 600 ps (doc/plan.rst, section Clock insertion budget). The port registers sit within
  45.6 ps (SS) and 44.3 ps (FF) of the flat mean, inside the 55.6 ps limit; the skew buffers took the link's registers
  from 38.7 ps to there.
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
