Run 21: the estimate snapshot as an ECO of the tapeout revision
===============================================================

The tapeout revision (``sarnen_cpr_snapshot``) is the outline change with one functional change: a link monitor can copy
the estimate E and ``ADV_COUNT`` with a write of ``SNAPSHOT`` (0x0E) and read them at 0x10 to 0x14 (interface document,
section Estimate snapshot). The change is built as an ECO of the outline change's routed, signed-off database. The RTL,
model and bench changes are patches under ``eco/snapshot/`` that ``make snapshot-src`` applies to a copy, and the new
function sits in a module of its own (``eco/snapshot/rtl/cpr_snapshot.sv``). Nothing of the base or the outline change is
rebuilt.

The patch
---------

The patched RTL adds 97 registers (64 for the copy of E, 32 for ``ADV_COUNT`` and ``SNAPSHOT_VALID``), the write decode of
0x0E, ``STATUS[3]`` and the read-data merge in ``cpr_config``, and the wiring in ``sarnen_cpr``. The routed netlist keeps
``cpr_config``'s registers but not its read multiplexer, so the gate-level patch (``eco/snapshot/patch/cpr_snapshot_eco.sv``)
merges the snapshot word at the D pins of the output buffer's 32 main and 32 skid registers. A word can only be pushed in
the READ state, into the main register when that is free and the skid register is empty, and into the skid register when
that is empty, so each new D is the old D ORed with the snapshot bit under that condition. The flow's own synthesis script
maps the patch module (877 cells, 97 of them flops), and ``eco/snapshot/taps.tsv`` (written by ``taps.py``) connects its
241 ports to the routed netlist: register outputs of ``cpr_config``, ``cfg_out_ready`` behind its input buffer, the 64
estimate bits through buffers of their own beside their registers, and the 64 D pins.

The patched RTL is synthesized as the top is (``make snapshot-synth``) and is the equivalence reference. Sign-off's
``equiv`` check proved the ECO's final netlist of run 21c equal to it register by register, which also proves
the one-hot state encoding of ``cpr_config`` that the patch reads (``state[3]`` is WRITE, ``state[2]`` is READ).

The stage
---------

``make snapshot`` runs the ECO stage (``eco/snapshot/eco_snapshot.tcl``, ``eco_snapshot_timing.tcl`` and
``eco_snapshot_route.tcl``) on the outline change's ``6_final.odb`` in ``build/flow/sarnen_cpr_snapshot``, at a pinned
thread count (12 here):

#. the layout session adds the patch cells under their netlist names (plain flops become the flow's scan flops) and the
   tap buffers, stitches the new flops into the nearest chain of the top (no chain over 600 flops), connects clocks and
   scan enables, places the patch cells in the north band, legalizes them with every start cell locked, refills the
   rows, and routes the new and touched nets in a session of its own;
#. the repair session extracts the layout, reads the constraints after the parasitics (so that the port budgets count
   from the register that sign-off also takes), and repairs only the ECO's cone: every other instance and every net that
   leaves the cone is dont_touch, and the closure's whole-design repair does not run;
#. the final session extracts again, times the result, checks that every start instance outside the cone keeps its
   master, place and connections (the stage fails if not), lists the start nets outside the cone whose wires changed,
   and writes the results, which ``do-6_report`` and ``do-gds`` turn into the flow's ``6_final`` files.

The attempts
------------

=====  ==================================================================  =========================================
run    placement and routing                                               result
=====  ==================================================================  =========================================
21a    patch cells at the centroid of their pins, routed in the session    268 markers after 10 iterations, stopped;
       of the edits                                                        305 of 492 markers of iteration 3 in one
                                                                           10 um square where the spine meets the
                                                                           band (x 120 to 130 um, y 230 to 240 um)
21b    the same, routed in a new session, two free sites beside each new   191 markers after 12 iterations, stopped
       cell
21c    patch cells held to the band above y = 243 um between x = 60 and    0 markers after 31 iterations (27.9 min),
       180 um (commit b0e80fa, keep check of commit 0b85b13)               0 after the repair's route; sign-off FAIL
                                                                           (below)
21d    patch cells spread over the band's whitespace, a clock and a scan-  see Run 21d
       enable buffer for each group of twelve new flops, supply rules
       given again, cfg_out_ready tapped behind its buffer, repair_design
       on the cone (commit 26e77ad)
=====  ==================================================================  =========================================

Runs 21a and 21b were trials in a scratch folder. Run 21c was ``make snapshot`` in run 20's clean clone, whose stamps
made it rebuild nothing of the partition, the base or the outline change. Its sign-off (``--record``, 10 threads) passed
26 checks, ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``frozen``, ``coverage``, ``mutants`` and ``faults`` among
them, and failed five:

- ``grid`` and ``ir``: 94,558 supply pins on no net. The outline change's database keeps no global connection rules, so
  ``global_connect`` tied nothing to the fill and the new cells; the stage now gives the top's rules again.
- ``electrical``: 114 slew misses at SS on patch nets (worst 513 ps on a decode net) and on the scan enables that the new
  flops had joined, one capacitance miss on a start scan-enable buffer, and ``cfg_out_ready`` reaching a patch gate with
  no buffer between.
- ``clocks``: eight new flops' clock pins at 64.8 ps against 60 ps at TT, on start leaves that had taken up to eight new
  sinks each.
- ``slack``: setup -0.3 ps at SS from ``cfg_in_data[7]`` into ``u_config.u_input.down_data[7]``, a start path outside the
  cone that signed off at +6.9 ps. The detailed router had taken up 402 start nets outside the cone again beside the
  packed patch cells.

Run 21d carries one fix for each.

Run 21c in figures
------------------

From the stage's summary (``reports/.../snapshot_summary.txt``) and its sign-off run:

==================================  ==========================================================================
item                                run 21c
==================================  ==========================================================================
cells added                         877 patch cells and 64 tap buffers in the layout session, 132 by repair
                                    (sign-off ``cells_added`` 1,073); none removed
start cells moved or resized        none in the layout session; 12 cone cells moved by at most 3.7 um and 13
                                    resized by repair
scan                                97 flops into chain 4 (202 to 299 flops), cut between two combiner registers
clock                               the new flops on 14 of the 35 ungated leaves, 3 to 8 each
routing                             1,134 new and touched nets; 0 markers after 31 iterations (27.9 min), 0
                                    after the repair's route (11 iterations); sign-off ``nets_rerouted`` 1,729
start nets routed again             402 outside the cone and its joined nets (``snapshot_keep.txt``)
timing in the stage, SS setup       start +4.7 ps; before repair -42.2 ps at ``u_output.down_data[17]`` (the
                                    merge); after repair -2.1 ps (ECO endpoints -1.2 ps)
timing in the stage, hold           start +15.4 ps at FF; after repair +11.9 ps at FF, +24.1 ps at TT
sign-off                            ``SIGNOFF FAIL``: 26 checks passed; ``grid``, ``ir``, ``electrical``,
                                    ``clocks`` and ``slack`` failed (see The attempts)
sign-off figures                    setup -0.3 ps at SS, hold +11.9 ps, die 63,696 um2, power 175.2 mW with the
                                    partitions (estimate, typical register file model), 21,607 cells at
                                    synthesis
==================================  ==========================================================================

The setup miss on ``cfg_in_data[7]``, read from sign-off's reports of run 20 and run 21c: the input's external delay
counts from the register nearest the mean clock arrival, which lies 8.6 ps later in the tapeout revision (0.7364 ns
against 0.7278 ns), and the endpoint's clock and the data path each moved 3 ps. The path itself lies outside the ECO's
cone and cannot be repaired by it. The new flops' clock arrival moves the mean, so the fix lies in where the new flops
take their clock, or in a port-budget reference that does not move with an ECO's registers. We have not measured how
much of the 8.6 ps comes from the new flops' own arrivals and how much from the leaves that took them.

Run 21d
-------

``make snapshot`` of commit 26e77ad in the same folder, 12 threads, from 14:36 UTC; stage log ``6_snapshot*.log`` in
``build/flow/sarnen_cpr_snapshot``.

==================================  ==========================================================================
item                                run 21d
==================================  ==========================================================================
cells added                         877 patch cells, 64 tap buffers and 18 clock and scan-enable buffers in the
                                    layout session (959), 38 by repair (32 buffers on 30 nets over the slew
                                    limit, 6 hold buffers); none removed
start cells moved or resized        none in the layout session; 28 cone cells moved by at most 2.3 um and 60
                                    resized by repair
scan                                97 flops into chain 5 (203 to 300 flops), cut between a combiner register
                                    and ``u_config.adv_count[11]``
clock and scan enable               nine groups (the last of one flop), each on its own clock buffer beside the
                                    nearest ungated leaf's buffer and its own scan-enable buffer
placement                           spread over the band's fill: 966 fill cells removed, 2,094 added back
routing                             1,148 new and touched nets to 0 markers in 17 iterations (38.4 min); the
                                    repair's route to 0 in 43 iterations (repair session 42.2 min)
start nets routed again             595 outside the cone and its joined nets (``snapshot_keep.txt``)
timing in the stage, SS setup       before repair -93.3 ps at the ECO's endpoints (the spread read path);
                                    after repair -0.7 ps (``cfg_in_data``, outside the cone), ECO endpoints
                                    +2.6 ps
timing in the stage, hold           before repair +2.2 ps at FF; after +16.3 ps at FF, +28.3 ps at TT
==================================  ==========================================================================

The final session wrote its database before the rails were tied: the repair had set dont_touch on every net outside
the cone, the supply nets too, and ``global_connect`` skips such nets, so 95,272 supply pins of the refill were on no
net. Sign-off's ``grid`` check found it on a first run, which was stopped. The fix is in commit be7cf6a: the final step
clears the flags and ties the rails before it writes. On run 21d's result the same steps were run by hand in the clone
(clear the flags, ``connect_supplies`` on ``6_1_fill.odb``, then ORFS's ``do-6_report`` and ``do-gds``), which leaves
every supply pin on its net and changes nothing else. A ``make snapshot`` of be7cf6a from the stage's start has not been
run, and its stamps do not match run 21d's (the stage's scripts changed after it started).

Sign-off of run 21d, ``--record``, 13 threads, from a checkout of commit be7cf6a in the clone (key lines in
``runs/signoff_sarnen_cpr_snapshot.txt``): ``SIGNOFF PASS``, 31 checks, with ``antenna``, ``rebuilt`` and ``record``
not applicable. ``runs/signoff.csv`` has the revision's rows from this run.

======================  ========================================================================================
check or figure         run 21d
======================  ========================================================================================
function                bench 16 of 16, coverage 100% of 498 lines and 196 branches, mutants 29 of 30 and 18 of
                        20 in control, faults 4 of 4
logic                   ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``structure``, ``crossings`` pass
frozen                  pins, pin order and outline kept; ``cells_added`` 997, ``cells_removed`` 0,
                        ``cells_resized`` 17, ``cells_moved`` 13, ``nets_rerouted`` 1,911, all within the goals
timing                  setup +1.5 ps at SS (``cfg_in_data``), hold +16.3 ps; ``clocks``, ``electrical``,
                        ``sdc`` pass
layout                  ``grid``, ``routing``, ``drc``, ``lvs`` pass; IR 1.07% VDD and 0.93% VSS on the top
power                   175.2 mW with the partitions (estimate, typical register file model)
======================  ========================================================================================

The own checks of the revision (``runs/own_checks_tapeout.txt``) pass but one: scan shift through all 40 chains with 0
wrong bits (the new flops in chain 5, 300 flops), the loop at 9 stages on the patched RTL and on the routed netlist,
four-state reset, flat timing in both modes at SS and FF (setup +3.6 ps, top to top +4.7 ps; hold +6.5 ps, top to top
+10.4 ps), clock levels 44.9 ps at SS against 55.6 ps, summed IR 1.31% VDD and 1.17% VSS, the final targets, the
power sources, and every pin equal to the outline change's. ``check-snapshot-keep`` misses on the 595 start nets that
the router took up again.

Before and after, sign-off's figures:

=======================  ==================  ==================
figure                   outline change      tapeout revision
=======================  ==================  ==================
setup at SS              +6.9 ps             +1.5 ps
hold                     +15.8 ps            +16.3 ps
top IR drop, VDD         1.07%               1.07%
power (estimate)         174.9 mW            175.2 mW
cells at synthesis       21,981              21,607
wire length              290,180 um          313,975 um
=======================  ==================  ==================



The keep check: runs 22a to 22d
-------------------------------

The stage's keep check compares each start net's wire, op code for op code, with the start database. Of the 595 start
nets on run 21d's list (outside the cone and its joined nets), 544 have other shapes and 51 the same shapes in another
encoding (read with a Python session over ``dbWirePathItr`` on the start and final databases). Read on run 21d's
databases, the layout session's route changed the wires of 643 of its input's routed nets, 504 of them on the final
list, and the repair's route the other 91. Runs 22a to 22c hold start nets in the route session, on a copy of run
21d's ``6_snapshot_placed.odb`` (1,148 nets to route, 29,259 routed nets). Run 22d keeps the patch away from start
wires instead, in the flow's layout session on a copy of run 21d's start database. The trial scripts are in
``runs/patches/22-keep-hold/``, and none of them is in the flow.

=====  ==============================================================  ===============================================
run    routed nets held                                                result
=====  ==============================================================  ===============================================
22a    all 29,259, as special nets: their wires copied into special    271 markers after 8 iterations (131 M2 shorts,
       wires, their guides kept aside (the router takes a guide on a   33 M2 end-of-line keep-outs), 274 and 271 in
       special net for an error, DRT-0218), given back after routing   the last two; stopped. 8 threads
22b    as 22a, but the 7,619 nets with a wire within 0.5 um of a       0 markers after 20 iterations (27.3 min, 8
       cell or port that a net to route reaches are left to the        threads); then OpenROAD crashed (signal 11) in
       router: 21,640 held                                             ``drt::io::Writer::updateDbAccessPoints``
                                                                       before it wrote the database
22c    the same 21,640 by the router's own mechanism: their wires      0 markers after 29 iterations (46.4 min, 4
       encoded again with the FIXED wire type, which the router        threads); every held net came back with its
       neither rips up nor writes again, and set back to ROUTED        wire op for op; 604 routed nets changed, 420 of
       after routing                                                   them on run 21d's list
22d    none (the flow's route session), but the patch placed in the    0 markers after 29 iterations (45.9 min, 4
       band only where no start M2 or M3 signal wire passes over it:   threads; layout session 49.5 min); 535 routed
       the band's fill under such wires stays, locked (7,058 of        nets changed, 301 of them on run 21d's list
       8,027 band fill cells), in the flow's layout session; the
       estimate taps stay unrestricted, since 26 of 64 found no such
       place within the legalizer's reach
=====  ==============================================================  ===============================================

What they show:

- Run 22a: with every start wire held, the new cells' pins under start wires cannot be reached; the markers were M2
  shorts and keep-outs at those pins.
- Runs 22b and 22c: with the nets near the new pins left to it, the router converges. It still takes up nearly as many
  of them as without a hold (604 against run 21d's 643; 420 against 504 on the list), since 7,619 routed nets pass
  within 0.5 um of the cells and ports that the new nets reach.
- Run 22d: with the patch placed clear of start wires in the band, the layout route takes up 535 routed nets against
  run 21d's 643. By the new cell nearest to any of a changed net's shapes, 153 of the 535 lie by the estimate taps in
  the spine (80 within 1 um) and 369 by patch cells (60 within 1 um, 189 at 1 to 5 um, 120 at 5 to 15 um); 13 lie
  farther than 15 um from every new cell. So most of them are not at the new pins; read by distance only, they lie where
  the new nets run.
- So holding start nets, or keeping the patch clear of their wires, each takes about a sixth off the layout route's
  figure, not all of it. Both together were not tried. The keep check as asked is not met by any of the four.
- None of them is in the flow: each would change the revision's layout and need a new ECO run and sign-off for a
  sixth of the figure, and the check would still miss. The keep check stays in ``signoff/pending`` with run 21d's
  595 nets, the flow's figure.
- The wire encoder's round trip (22c) was tried first with the same wire type on every routed net of the input: all
  29,259 came back with the same op codes and data.

What was not run
----------------

- ``make signoff`` from an empty clone with the tapeout revision, to its end: runs 21c and 21d ran in run 20's clean
  build folder, whose stamps kept the partition, the base and the outline change as run 20 built them. Run 23,
  ``SIGNOFF_JOBS=14 make signoff NUM_CORES=7`` in an empty clone of commit 4b4bd7f with an empty ``HOME``
  (``/var/cache/sarnen-cpr/clean/c12``), started at 17:11 UTC on 2026-12-27; its state when this record was last
  written is given at its end.
- ``make snapshot`` of commit be7cf6a from the stage's start, before run 23 (run 21d ran 26e77ad's stage and was
  finished by hand with be7cf6a's change, see Run 21d); run 23 ran it at commit 4b4bd7f, whose stage is be7cf6a's.
- A release: ``signoff run --release`` on run 21d gave ``SIGNOFF PASS`` (32 checks, ``record`` among them), but no
  release is tagged while the keep check misses and no end-to-end ``make signoff`` has run. ``make views-tapeout``
  ran on run 21d's layout in the clone (16:26 UTC).
- Run 21c's scan shift simulation, flat timing, clock levels and pin comparison: stopped when run 21d started, since
  run 21c's layout was known to miss sign-off.

Run 23: make signoff from an empty clone
----------------------------------------

``git clone`` of the repository at commit 4b4bd7f into an empty folder, then, with an empty ``HOME``::

    SIGNOFF_JOBS=14 make signoff NUM_CORES=7 BUILD=build/flow

from 17:11 UTC on 2026-12-27. Commit 4b4bd7f runs the ECO stage on 12 threads (``SNAPSHOT_CORES``), run 21d's count.

- Stage ends, from the clone's stamps: the partition's final stage 18:02 and its views 18:03; the base top's routing
  18:33 and the outline change's 18:41 (run 20: 1 h 24 min and 1 h 33 min after its start, here 1 h 22 min and 1 h 30
  min); the outline change's final stage 19:49.
- The partition's ``6_final.v`` and the outline change's ``6_final.v`` and ``6_final.def`` equal run 20's (md5).
- The base's final stage did not end: the kernel's out-of-memory killer ended its ECO session (``openroad``, 16 GB
  resident) while the outline change's final stage and trial 22d's detailed router (about 12 GB) ran beside it, on a
  machine of 47 GB without swap. ``make signoff`` ended with exit 2 at 19:49.
- The same command was started again in the same clone at 19:51, on the same commit and with the same empty
  ``HOME``. By the stamps' hashes everything up to the outline change's final stage was up to date, and the base's
  final stage runs again from its start.

- The base's final stage ended at 20:39; its ``6_final.v`` and ``6_final.def`` equal run 20's (md5).
- The ECO stage ran from 20:40 to 21:46 (12 threads, nothing else beside it): layout session 26.8 min, 0 markers;
  repair session 36.3 min (38 cells added, 60 resized, 0 markers after 43 iterations of the repair's route, as in run
  21d); the keep check listed 595 start nets, as in run 21d. Its ``6_final.v`` equals run 21d's, and its
  ``6_final.def`` and ``6_final.spef`` equal run 21d's but for the names of the refill cells, which carry the
  session's clock in seconds (``SNAPSHOT_FILL_<seconds>_``). So ``make snapshot`` of commit 4b4bd7f from the stage's
  start repeats run 21d's layout, with the rail tie-up that run 21d had by hand.
- The views were built by 21:59. Sign-off with ``--record`` (14 threads) gave ``SIGNOFF PASS`` on all four
  configurations: the partition at 21:59 (28 checks), the base top at 22:11 (29), the outline change at 22:23 (30) and
  the tapeout revision at 22:39 (31; ``frozen``, ``goals``, ``faults``, ``equiv``, ``gatesim``, ``lvs``, ``drc`` and
  ``slack`` among them). ``runs/signoff.csv`` came out unchanged, so every recorded figure (run 20's for the three
  released configurations, run 21d's for the tapeout revision) is also run 23's.
- The own checks started after that. Seven had passed and none failed (four-state reset and loop on both RTLs, the
  partition's scan shift and final targets, the base's netlist loop) when the session stopped at about 22:45 UTC,
  which ended the run; the rest of ``scripts/signoff_all.sh`` had not run.
- The same command was started a third time in the same clone at 22:59 UTC, on the same commit and with the same empty
  ``HOME`` (``make signoff`` exit 2 at 00:33 UTC on 2026-12-28). Every layout stage was up to date by its stamps, so
  it built the views of all three revisions again (23:02 to 23:07; their index says "with local changes", the
  previous start's rewritten files under runs/), then ``scripts/signoff_all.sh`` in full:

  - Sign-off with ``--record`` (14 threads) gave ``SIGNOFF PASS`` again on all four configurations: the partition
    (28 checks), the base top (29), the outline change (30) and the tapeout revision (31), the last at 23:48.
    ``runs/signoff.csv`` came out unchanged again.
  - Own checks: 33 of 34 pass; ``check-snapshot-keep`` fails, on the 595 start nets that the router took up again
    (0 start cells changed), as in run 21d. ``runs/own_checks.txt`` is this run's list, with the key lines of each
    check.
  - On the tapeout revision the figures equal run 21d's: scan shift through 40 chains of 202 to 433 flops with 0 wrong
    bits (15,547 scan flops); the loop at 9 stages on the patched RTL and on the routed netlist; four-state reset;
    flat timing passes in both modes at SS and FF (setup +3.6 ps inside the partitions, top to top +4.7 ps; hold
    +6.5 ps, top to top +10.4 ps at FF); clock levels at SS 44.9 ps worst (``dm2``) against 55.6 ps, partition clock
    pins within 30.1 ps; summed IR 1.307% VDD and 1.168% VSS; SLVT 1.7% (485 of 29,035); every pin equal to the
    outline change's; the power sources.
  - On the base and the outline change every own check passes with run 20's figures.

So ``make signoff`` from an empty clone of commit 4b4bd7f gives ``SIGNOFF PASS`` on the partition, the base, the
outline change and the tapeout revision, and every own check of the three revisions passes but the keep check, which
stays in ``signoff/pending`` (``snapshot_keep``) after the four attempts above. The ``make`` exit status is 2 for that
one check, as the target is written to fail on it.

Release 1.2
-----------

Commit 067129f carries run 23's records; against 4b4bd7f it changes only the README, the documents, ``runs/`` and the
pending list's text, so its stage inputs equal run 23's. From a checkout of it in run 23's clone, ``signoff run
signoff/NAME.toml -D flow=build/flow -j 14 --release`` (the partition into its default folder, the tops into folders
of their own) gave, from 00:34 to 01:15 UTC on 2026-12-28:

====================  ================================================================================
configuration         verdict
====================  ================================================================================
cpr_subcarrier        ``SIGNOFF PASS``, 29 checks (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
                      ``faults`` not applicable)
sarnen_cpr            ``SIGNOFF PASS``, 30 checks
sarnen_cpr_shrunk     ``SIGNOFF PASS``, 31 checks
sarnen_cpr_snapshot   ``SIGNOFF PASS``, 32 checks (``antenna`` and ``rebuilt`` not applicable; ``frozen``,
                      ``goals``, ``faults`` and ``record`` pass)
====================  ================================================================================

The first three give release 1.1's checks and figures line for line. Commit 067129f is tagged ``release-1.2``. The keep
check is not one of sign-off's checks; it stays open in ``signoff/pending`` (``snapshot_keep``).

