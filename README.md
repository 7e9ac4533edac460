# Sarnen-CPR

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a coherent receiver DSP. It takes four
subcarriers of one wavelength from their equalizers, estimates the Jones matrix that they share from sliding-window sums of
decision-directed products, and removes it before the demapper. It moves eight dual-polarization 16QAM symbols per cycle at
900 MHz in ASAP7, as a top level (`sarnen_cpr`) with four hardened subcarrier partitions (`cpr_subcarrier`, `u_sc0` to
`u_sc3`) and twelve 128 x 64 register files. It comes in four revisions: the base, the outline change
(`sarnen_cpr_shrunk`), whose north edge lies 14.04 um lower for the FEC decoder beside it, the tapeout revision
(`sarnen_cpr_snapshot`), the outline change with a functional ECO that lets a link monitor read the Jones estimate, and
the metal fix revision (`sarnen_cpr_metal_fix`), a metal-only change of the tapeout revision on its spare cells.

The tapeout revision's ECO is the estimate snapshot (`SNAPSHOT` at 0x0E, `ESTIMATE11` to `ESTIMATE_ADV` at 0x10 to
0x14, `STATUS[3]`; doc/interface.rst, section Estimate snapshot), made on the outline change's routed, signed-off
database (runs/19-snapshot-eco.rst).

**In progress toward release 1.3 (run 24, runs/20-spares-and-metal-fix.rst): spare cells and a revision number in the
tapeout revision, and a fifth configuration, the metal fix revision (`sarnen_cpr_metal_fix`). Not signed off yet.** The
tapeout revision's ECO stage now also places 16 groups of spare cells (288 spares and 32 tie cells, 1.09% of the top's
own cells, every top register within 21.8 um of a complete group; plan, section Spare cells) and `REVISION` at 0x0F (1
on the tapeout revision, 2 on the metal fix revision, 0 on the base and the outline change; interface document). On
run 24d's layout the tapeout revision gives `SIGNOFF FAIL`: 29 checks pass (`equiv`, `frozen`, DRC, LVS, `faults`,
`goals` among them), `slack` misses by 2.5 ps at SS on `cfg_out_ready` into the output buffer and `electrical` on 21
pins over the slew limit on two address registers' nets; both stand in signoff/pending with their cause, and the
layout itself came from a stage with a bug fixed since (the record says how). The metal fix revision's RTL, model and
bench pass sign-off's function checks (bench 16 of 16, 100% of lines and branches, four of four faults caught), and
`make metal-fix` maps it onto one spare `OR2x2` with two revision bits moved and no cell changed, but its route still
adds a shape on V4 and M5, so it stops before a final layout (What is open). `make signoff` of all five configurations from a
clean checkout and release 1.3 are not done. The figures below up to the Releases table are release 1.2's and describe
the tapeout revision before the spares.

**Release 1.2: all four configurations pass sign-off from an empty clone of one commit, the tapeout revision included.** Run 23 is
`SIGNOFF_JOBS=14 make signoff NUM_CORES=7` in an empty clone of commit 4b4bd7f with an empty `HOME`
(runs/19-snapshot-eco.rst, section Run 23). It built the partition, the base, the outline change and the tapeout
revision's ECO stage (12 threads), the views of all three revisions, and gave `SIGNOFF PASS` with `--record` on the
partition (28 checks), the base top (29), the outline change (30) and the tapeout revision (31). The first three
layouts are byte for byte run 20's; the tapeout revision's netlist is run 21d's, and its DEF and SPEF are run 21d's but
for the refill cells' names. Of the 34 own checks of the three revisions, 33 pass. The one that misses is the ECO
stage's keep check: the detailed router took up 595 start nets outside the ECO's cone again beside the new cells (0
start cells changed), and four attempts to hold them or keep the patch clear of them (runs 22a to 22d) did not remove
it. It stays in signoff/pending (`snapshot_keep`), and `make signoff` exits 2 on it. On the patched RTL the bench
passes with 100% of 498 lines and 196 branches, 29 of 30 mutants and 18 of 20 in control logic (the survivors listed
below) and all four listed faults caught; the final netlist is proved equal to the patched RTL (`equiv`); setup is
+1.5 ps at SS and hold +16.3 ps. The command was started three times in the same clone: the first start lost the
base's final stage to an out-of-memory kill, a session's stop cut the second in the own checks, and each later start
kept the stages before by their stamps. **Release 1.2 is commit 067129f** (tag `release-1.2`), whose stage inputs equal
4b4bd7f's: `signoff run --release` on run 23's build folder, from a checkout of that commit, gave `SIGNOFF PASS` on the
partition (29 checks), the base top (30), the outline change (31) and the tapeout revision (32, with `frozen`, `goals`,
`faults` and `record`); key lines in runs/release_*.txt. The release carries the keep check as its one open item.

![tapeout revision, run 21d, the snapshot ECO's flops highlighted](runs/layout_tapeout.png)

The tapeout revision of run 21d: four partitions in a 2x2 array, the deskew register files upright in the north band,
the combiner's cells in the spine and the horizontal channel. The snapshot ECO's 97 flops are highlighted in the band
above the spine. Drawn by `scripts/layout_picture.tcl` from the revision's `6_final.odb`; the base's and the outline
change's pictures of run 19 are runs/layout_top.png and runs/layout_top_shrunk.png.

**The base and the outline change are signed off, from an empty clone of one commit.** Run 20 is `SIGNOFF_JOBS=14 make
signoff NUM_CORES=7` in an empty clone of commit 81c019a with an empty `HOME`, end to end with no step run by hand (02:27
to 06:37 UTC, runs/18-clean-signoff-one-commit.rst): `signoff` with `--record` gave `SIGNOFF PASS` on the partition (28
checks), the base top (29) and the outline change (30), and every own check passes on both revisions. Its final layouts
are byte for byte those of run 19 (runs/17-slvt-swaps-and-crossing.rst), so run 19's figures below are also commit
81c019a's. Nothing that those stages read has changed since, so `make signoff` rebuilds them unchanged. One weakness is
worth naming here: the base's flat hold at FF passes with no margin (+0.1 ps at `cfg_id[2]`; see What is open).
**Release 1.1 is commit 359dfb2** (tag `release-1.1`): `signoff run --release` on run 19's build folder, from a checkout
of that commit, gave `SIGNOFF PASS` on the partition (29 checks), the base top (30) and the outline change (31); release
1.2 repeats those three with the same figures. Release 1.0 is commit 18e0fe5 (run 18, runs/16-clean-signoff.rst), which missed two own
checks by a few ps that run 19 closes.

## Releases

A release is named by its commit; the annotated tags `release-1.0` to `release-1.2` mark them in the repository where
they were made, but a copy of the repository need not carry tags.

| release | commit | what it holds | release bars (`signoff run --release`) |
|---|---|---|---|
| 1.2 | 067129f | partition, base, outline change, tapeout revision (run 23, `make signoff` of 4b4bd7f, same stage inputs) | `SIGNOFF PASS` 29, 30, 31, 32 checks; the ECO's keep check open (signoff/pending) |
| 1.1 | 359dfb2 | partition, base, outline change (run 19) | `SIGNOFF PASS` 29, 30, 31 checks |
| 1.0 | 18e0fe5 | partition, base, outline change (run 18); two own checks missed by a few ps | `SIGNOFF PASS` 29, 30, 31 checks (runs/16-clean-signoff.rst) |

## RTL freeze and outline

The RTL is frozen as it stands in `rtl/` since commit 4a8b607, with the testbench of commit 63e0061. The first full pass
(runs 07 and 08) and the closure runs (09, 09b) asked for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test. One has been made since: flat timing of run 12a missed by 57.7 ps on `out_ready` into the output
FIFO's count compare, so the FIFO now forms its next count and almost-full flag for both outcomes of the read and lets
`out_ready` select (commit f01a97b, runs/13). The bench, coverage and mutant results did not change. The die outline that the partitions' 52% starting utilization gives is 238.776 x 280.8 um,
67,048.3 um2, a locked goal of both levels' sign-off (doc/plan.rst, section RTL freeze and outline).

## Targets and results

Figures of both revisions, from the run and commit named in the last column. Run 19 is the clean-clone `make signoff`
of commit 359dfb2 (runs/17-slvt-swaps-and-crossing.rst); its final layouts equal those of the trial copies 19e (base) and
19d (outline change), and run 20, `make signoff` from an empty clone of commit 81c019a, rebuilt them byte for byte and
gave the same sign-off figures (runs/18-clean-signoff-one-commit.rst). Run 18 is release 1.0's (commit 18e0fe5).

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 8 symbols per cycle | 8.000 (bench workload, every output word checked) | bench, 3dc6ad3; 18 |
| estimation loop | at most 10 cycles | 9 register stages on the RTL and on both routed netlists | own check, 19 |
| scan shift | every chain shifts | 40 chains of the routed top, 202 to 433 flops, 0 wrong bits, both revisions | own check, 19 |
| partition setup, 1.111 ns at SS, 5% OCV | slack at least 0 | +3.6 ps functional, +7.2 ns shift (sign-off, extracted) | 19, 359dfb2 (as 15, 18) |
| partition hold at FF and SS | slack at least 0 | +6.5 ps functional and shift | 19 |
| top setup, 1.111 ns at SS | slack at least 0 | base +12.0 ps (118 cells on SLVT and one crossing repeater in the final step, no skew buffer); outline change +6.9 ps (48 cells on SLVT) | 19, 359dfb2 |
| top hold at SS, TT, FF | slack at least 0 | base +7.0 ps at FF, +27.0 ps at TT; outline change +15.8 ps at FF (shift; +16.3 ps functional), +25.7 ps at TT | 19 |
| flat timing, both levels, SS and FF | slack at least 0 | both revisions pass in both modes: setup +3.6 ps at SS (inside the partitions; top to top: base +6.0 ps, outline change +10.2 ps; the `dm1_ready` crossing into `u_sc1` +34.5 ps, was -0.9 ps); hold at FF base **+0.1 ps** (`cfg_id[2]`, no margin; +0.3 ps in shift), outline change +6.5 ps (+5.5 ps in shift) | own check, 19 |
| top global route | no overflow | 0, resistance-aware, both revisions | 19 |
| top detailed route | no marker | 0 after routing, after both ECO passes and after the final step in both revisions (the outline change's first ECO pass routed in new sessions); sign-off DRC passed | 19 |
| port registers' clock | within 55.6 ps of the mean | sign-off's port skew: base 32.2 ps, outline change 46.7 ps; flat clock levels: base 38.3 ps (SS) and 34.4 ps (FF), outline change 45.1 ps (SS) and 34.2 ps (FF) | 19, own check |
| insertion delay | partitions' registers at the top's mean (B4) | base: top's registers 646.7 to 700.4 ps from the `clk` port at SS, mean 668.2 ps, partitions' registers -5.2 to +10.2 ps from the flat mean; outline change: 623.4 to 696.8 ps, mean 670.1 ps, partitions' registers -12.9 to +17.0 ps from the flat mean | 19 |
| clock slew at typical | 60 ps | met (base 29.8 ps, outline change 29.4 ps) | 19 |
| data slew and capacitance | Liberty and SDC limits | met, the partitions' 80 ps input limit included | 19 |
| partition static IR drop | 0.5% (of the 2% shared) | 0.24% | 19 |
| top static IR drop | 1.5%, from the chip's M8 joins | base 0.91%, outline change 1.07%, with chip connections every 10 um on M7 straps twice as dense (1.34% in 12a) | 19 |
| summed IR drop | 2% | base 1.12% VDD, 1.16% VSS; outline change 1.31% VDD, 1.17% VSS | own check, 19 |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks, recorded; release bars: `SIGNOFF PASS`, 29 checks | 19, 359dfb2 |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks, recorded; release bars: `SIGNOFF PASS`, 30 checks | 19, 359dfb2 |
| outline-change revision | routed, `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, recorded; release bars: `SIGNOFF PASS`, 31 checks; die 63,695.9 um2 (goal 63,696); frozen logic and pin order against the base pass | 19, 359dfb2 |
| hand-off views | both revisions | built by `make signoff` in the clean clone (`build/flow/views/base`, `build/flow/views/shrunk`) | 19 |
| SLVT share | at most 25% per level | partition 0.5% final (213 of 41,057); top 1.2% (336 of 27,686) final; outline change 1.6% (451 of 28,038) | own check, 19 |
| utilization | partition 52% at the start | 51.4% placed, 53.6% final | 03a, 07c |
| channels | at most 12 um | spine 11.976 um, horizontal channel 10.08 um | floorplan check |
| M7 tracks for the chip | a third, evenly spread | 1,243 of 3,731 tracks kept (33.3%), no routed shape on them; open in the LEF views | 08d, views |
| band after the outline change | keeps the register files | 35.64 um of 49.68 um remain (register files 33.6 um, lanes 1 and 2 moved to their quarters' outer ends); routes | floorplan check, 11 |
| pins | sides and order as specified | passed on both final layouts; the outline change's final pins equal the base's (421 W/E/S pins, 264 north pins in order, 14.040 um lower) | own check, 19 |
| partition cells | planned 29,000 (sign-off limit 58,000) | 40,441 at synthesis | 07c |
| top's own cells | planned 12,000 (sign-off limit 24,000) | 21,981 at synthesis | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; survivors listed below | CI, 3dc6ad3; 08d |
| coverage | 90% of lines and branches | 100% of 478 lines and 182 branches | CI, 3dc6ad3; 08d |

Power from the bench's workload on the routed partition is 34.2 mW (run 19), about 13 mW of it in the register files (run 07c); the
routed top with its four partitions draws 175.1 mW, the outline change 174.9 mW (run 19). They rest on the register file's
typical-only model and are estimates.

### Tapeout revision

Figures of the tapeout revision (the snapshot ECO on the outline change) from run 23, `make signoff` in an empty clone
of commit 4b4bd7f, whose ECO stage repeated run 21d's netlist and wires (runs/19-snapshot-eco.rst); its sign-off and own
check figures equal run 21d's. Those resting on the register file's typical-only model are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| function | the patched bench, 100% of lines and branches, the listed faults caught | bench 16 of 16, 100% of 498 lines and 196 branches, mutants 29 of 30 and 18 of 20 in control (the survivors listed below), the four faults caught | sign-off, 23; CI |
| equivalence | final netlist equal to the patched RTL | `equiv` and `rtl` pass, `gatesim` 24 of 24 | 23 |
| estimation loop | at most 10 cycles | 9 register stages on the patched RTL and the routed netlist | own check, 23 |
| scan shift | every chain shifts, at most 600 flops | 40 chains of 202 to 433 flops, the 97 new flops in chain 5 (300), 0 wrong bits | own check, 23 |
| top setup at SS | slack at least 0 | +1.5 ps (outline change +6.9 ps) | 23 |
| top hold | slack at least 0 | +16.3 ps | 23 |
| flat timing, SS and FF | slack at least 0 | both modes pass: setup +3.6 ps (top to top +4.7 ps), hold +6.5 ps (top to top +10.4 ps) | own check, 23 |
| port registers' clock | within 55.6 ps of the mean | flat clock levels 44.9 ps at SS; sign-off's `clocks` passes | own check, 23 |
| slew, capacitance, supplies | Liberty, SDC, every pin on its rail | `electrical` and `grid` pass | 23 |
| summed IR drop | 2% | 1.31% VDD, 1.17% VSS (top 1.07% and 0.93%, partition 0.24%) | own check, 23 |
| die, pins | the outline change's, exactly | die 63,696 um2; `frozen` pins, pin order and outline pass; every pin equal (own check) | 23 |
| ECO size | cells added at most 1,300, none removed, at most 100 resized, 60 moved, 2,500 nets rerouted | 997 added, 0 removed, 17 resized, 13 moved, 1,911 nets rerouted | 23 |
| start design kept | no start cell or net outside the cone changed | cells: 0 changed; nets: **595** routed again by the detailed router; the trials took the layout route's 643 to 535 at best | stage, 23; trials 22a to 22d |
| hand-off views | the tapeout set | built by `make signoff` in run 23's clone (`build/flow/views/tapeout`); the base's and the outline change's views are built from their unchanged layouts | 23 |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks (`antenna`, `rebuilt`, `record` not applicable), recorded; release bars: `SIGNOFF PASS`, 32 checks | 23, 067129f (release 1.2) |

## What is open

Toward release 1.3 (run 24, runs/20-spares-and-metal-fix.rst):

- The tapeout revision with spares misses sign-off on two items (signoff/pending). Setup at SS is -2.5 ps from
  `cfg_out_ready` into `u_config.u_output.down_data[6]` (flat timing -1.3 ps): with the spares in the layout, sign-off
  counts the port budgets from a combiner register on the gated clock, and the ECO's repair, which counts from the
  flow's own reference, put two hold buffers on that path. 21 pins exceed the 320 ps slew limit (up to 343.8 ps) on
  the QN nets of `u_config.address[2]` and `[3]`, which the decode of `REVISION` loads further; the repair holds those
  start registers and nets. The next layout takes the address bits through tap buffers, as the estimate bits are, and
  reads the port reference before the repair.
- Run 24d's tapeout layout came from the stage before a fix: the spares' scan stitching overwrote the snapshot's cut
  in the layout session's output, so the repair missed one scan endpoint, and the final session ran again with that
  line corrected by hand. The committed stage writes the right cut; a clean run has not been made with it.
- Seven of the 16 spare flops (channel 0, 1, 3 and 4, spine 0, 2 and 3) hang on a copy of a gated leaf's driver,
  because outside the band every leaf is behind the combiner's or the gain loop's clock gate; a fix there that needs a
  free-running register takes a band group's flop or a clock branch in metal.
- The metal fix revision: its stage cuts the copy enable at its last buffer, whose input net has wires on M5 to M7. It
  keeps that wire less the stub to the cut pin and routes the new pin as a branch net to a port on the wire's nearest
  M4 segment. On run 24d's tapeout layout the router first stopped (DRT-0206) on the kept wire, held as FIXED with a
  gap for the port (F5); held as a special net it routed, but the restart net, routed again whole, came back with M5
  and V4 shapes (F6). Keeping every joined net's wire that only gains pins as well (F7), the router still took one new
  branch up to M5 through V4, outside its guides, and the stage stopped on it; routing blockages on V4 and M5 over the
  branches are the next step. So the metal fix revision has no final layout yet, and its sign-off (`frozen` with
  `layers`, timing, equivalence) and own checks are not shown.
- `make signoff` of five configurations in six hours is not shown: run 24's stages took 1 h 42 min for the tapeout
  revision's ECO on 8 threads (two route sessions in its repair) and about 30 min for the metal fix on 4, beside the
  sign-off of the finished levels that `make signoff` now starts in parallel.

On the tapeout revision, from release 1.2:

- The detailed router takes up start nets beside the new cells again (595 in runs 21d and 23, 402 in run 21c), so the
  stage's keep check cannot pass as asked. `detailed_route` has no option to route chosen nets only. Four attempts were
  tried on copies of run 21d's databases (runs 22a to 22d, runs/19-snapshot-eco.rst); the layout route without them
  changes 643 routed nets. With every start wire held in the route session, the new pins under start wires were
  unreachable (271 markers). With the 7,619 nets that pass within 0.5 um of the new pins left to it, the router
  converged and changed 604. With the patch placed where no start M2 or M3 wire passes over it in the band, 535.
  Holding nets and placing the patch clear of wires together was not tried. The stage lists the nets and fails only on
  a changed start cell; `check-snapshot-keep` fails on the list (signoff/pending, `snapshot_keep`), and so
  `scripts/signoff_all.sh` and `make signoff` end with a failure on it. Sign-off's timing, `frozen` and `electrical`
  checks pass on the result.
- The ECO stage of release 1.2 named its refill cells after the session's clock in seconds, so two runs gave DEF, SPEF
  and GDS that differ in those names (run 23 against run 21d). From run 24 on they are named by session and place.
- The port-budget reference moves with an ECO's registers: on run 21c it lay 8.6 ps later than on the outline change,
  which cost `cfg_in_data` its margin there (-0.3 ps). Runs 21d and 23 pass at +1.5 ps, but that input keeps
  little margin.

For the base and the outline change, `signoff/pending` holds nothing: nothing that sign-off judges is unmet. These
weaknesses are seen and left open:

- The base's flat hold at FF passes with no margin: +0.1 ps from `cfg_id[2]` into `u_config.u_input.down_data[32]`
  (+0.3 ps in shift), where sign-off reads +7.0 ps. Its data path is that of run 18 (+4.5 ps there); the register's clock
  came 3.0 ps later once no skew buffer took registers off its leaf. The ECO's 25 ps of hold margin is judged against
  the flow's own port-budget reference (next item).
- The flow's SDC names its port-budget reference register after the clock tree, and sign-off chooses its own on the
  final layout, and the flat session's reference is a partition register nearest the mean of all registers, so input and
  output paths read a few ps apart in the three (10 ps on the shrunk top's link, runs/15). The ECO and the final step
  should read the constraints again on the extracted layout.
- Global routing of the top converges with little room: run 15's placement took 21 of its 30 rounds, and four other
  placements did not converge (runs 16a to 16d).
- Clock insertion: the top's registers lie 646.7 to 700.4 ps after the `clk` port at SS (mean 668.2 ps, run 19)
  against the plan's budget of 600 ps (doc/plan.rst, section Clock insertion budget).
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
| `eco/` | the outline-change revision (the shrink script on the base's placed database, its flow settings and make stages); in `eco/snapshot/`, the tapeout revision's snapshot ECO: the new module and the revision register's tie wrapper, the RTL, model and bench patches, the gate-level patch module with its tap map, the spare groups (`spares.tsv`) and the ECO stage's scripts; in `eco/metal_fix/`, the metal fix revision: its RTL, model and bench patches, the gate-level patch and its synthesis onto spare masters, the tap map and the fix stage's scripts |
| `signoff/` | the sign-off configuration per level and for each top revision, the locked limits and the pending list |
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
| `make snapshot-src` | the tapeout revision's sources: `rtl/`, `model/`, `tb/` and `tests/cases/` copied to `build/snapshot/src` with the patches of `eco/snapshot/` applied; `make snapshot-model-test` runs the model's tests there |
| `make snapshot` | the tapeout revision: the patched RTL synthesized as the equivalence reference, the patch module synthesized, and the ECO stage on the outline change's final database, to its own GDS in `build/flow/sarnen_cpr_snapshot` |
| `make metal-fix-src` | the metal fix revision's sources: the tapeout revision's patched copy with `eco/metal_fix/*.patch` on top, in `build/metal_fix/src`; `make metal-fix-model-test` runs the model's tests there |
| `make metal-fix` | the metal fix revision: the twice-patched RTL synthesized as the equivalence reference, the patch mapped onto the spare masters alone, and the fix stage on the tapeout revision's final database, to its own GDS in `build/flow/sarnen_cpr_metal_fix` |
| `make -f checks.mk check-spares-tapeout check-spares-metal-fix check-spares-selftest FINAL_FLOW=PATH` | the spare groups' count, mix, ties and reach from every top register (at most 25 um), and the check on a layout without one group |
| `make -f checks.mk check-pins-metal-fix FINAL_FLOW=PATH` | the metal fix revision's pins against the outline change's, exactly |
| `make views` | the hand-off views of the three revisions (GDS, LEF with the chip's M7 tracks open, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/flow/views/base`, `build/flow/views/shrunk` and `build/flow/views/tapeout`; `make views-base`, `make views-shrunk` or `make views-tapeout` builds one |
| `make signoff` | partition, base top and shrunk top to GDS; then the tapeout revision's ECO and the metal fix side by side with the sign-off and own checks of the partition, the base and the outline change (`scripts/signoff_all.sh BUILD levels`); the views; then the sign-off and own checks of the tapeout and metal fix revisions (`changes`); key lines into `runs/`; it fails unless every configuration says `SIGNOFF PASS` and every own check passes |
| `make checks` | the own checks: four-state reset, loop latency, scan shift on both levels |
| `make -f checks.mk check-flat-timing check-clock-levels FLAT_FLOW=PATH` | flat timing of both final netlists with each copy's SPEF, both modes at SS and FF; clock arrivals across the levels; `TOP_LEVEL=sarnen_cpr_shrunk` judges the shrunk revision, here and in the other final-layout checks |
| `make -f checks.mk flat-reference-func-slow FLAT_FLOW=PATH FLAT_PINS='PIN ...'` | a diagnosis, no check: the register that the SDC takes as the port budgets' reference in the flat session, with its early and late clock arrival beside the named pins (also the other modes and corners) |
| `make -f checks.mk check-pins-shrunk FINAL_FLOW=PATH` | the shrunk top's pins against the base's (west, east and south exactly, north in order and x) |
| `make -f checks.mk check-pins-snapshot FINAL_FLOW=PATH` | the tapeout revision's pins against the outline change's, every pin and edge exactly |
| `make -f checks.mk check-snapshot-keep FINAL_FLOW=PATH` | the ECO stage's report of start cells and nets outside the ECO's cone that changed; it fails on any |
| `make -f checks.mk check-reset-x check-loop CHECK_DESIGN=eco/snapshot/design.json` | the RTL checks on the tapeout revision's patched RTL |
| `make -f checks.mk check-final-sarnen_cpr FINAL_FLOW=PATH` | utilization, SLVT share, pins and free M7 tracks on a final layout (also `check-final-cpr_subcarrier`) |
| `make -f checks.mk check-ir-sum` | both levels' drops from their sign-off reports, added per rail |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the model's tests |
| `python3 model/gen_cases.py` | regenerates the model vectors in `tests/cases/` |

`build/` holds every result and may be a link to a cache folder. Stages depend on the content of their inputs, so a run
restarts from the stage whose inputs changed. Memory: a top's final stage peaks at about 16 GB in its detailed router,
and `make signoff` runs the base's and the outline change's side by side, so it needs about 32 GB with nothing else
routing beside it (run 23's first start lost the base's final stage to the kernel's out-of-memory kill on a 47 GB
machine without swap, with a third router running). `signoff run signoff/cpr_subcarrier.toml -D flow=PATH` judges a flow run kept
in another build folder.

`make ci` runs the model's tests (also on the tapeout and metal fix revisions' patched models); `signoff run --only
lock,design,bench,coverage,mutants` on the top (whose bench also tests the partitions where they stand) and on the
tapeout and metal fix revisions' patched copies, and `--only lock,design,bench` on the partition; the partition's flow
through placement with its checks (unconstrained endpoints, constraints that match nothing, supplies, floorplan
targets, a pin on the wrong edge that the floorplan check must catch) and `signoff run --early` on both levels; then
the four-state reset check and the loop latency (on the base's, the tapeout and the metal fix revisions' RTL), the
partition's scan shift simulation, and each own check on its bad input. It ends with a line `N passed, N failed`. On
a clean clone of commit e441c0b with an empty `HOME` it gave 18 passed, 0 failed in 15.3 minutes, with the metal fix
stage's route beside it (b2d93e4: the same in 19.1 minutes beside run 24's sign-off; release 1.2's CI, 13 steps, took
14.6 minutes): the partition's
synthesis and placement on 8 threads beside the top's mutant runs on 6, then the two revisions' function checks on 7
threads each. The views' M7 check runs on its two bad abstracts there too (`make views-selftest`).
