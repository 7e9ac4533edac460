Run 18: make signoff from a clean checkout, release 1.0, and the flat reference
================================================================================

Run 17 closed sign-off on copies of earlier build folders. This record covers the clean ``make signoff`` of commit
18e0fe5, the release runs on its result, the cause of the base's flat timing misses, and a trial of the skew step
(run 18x) that clears one of them.

The clean run
-------------

A clean clone of commit 18e0fe5, ``make signoff NUM_CORES=7 BUILD=build/flow``, started at 16:07 UTC on 2026-12-26.
Every stage came out as in the runs that it repeats:

=====================  ==============  ==================================================================================
level                  stage, ended    result
=====================  ==============  ==================================================================================
``cpr_subcarrier``     route 16:41     synthesis 16:09, floorplan 16:10, place 16:14, clock tree 16:15
``cpr_subcarrier``     final 16:59     ECO from -52.3 ps to +3.6 ps setup, +6.5 ps hold in one pass; final netlist equal
                                       to run 15's; views 17:00
``sarnen_cpr``         route 17:32     synthesis 17:01, place 17:04, clock tree 17:06; global route 0 overflow
``sarnen_cpr``         final 18:23     ECO from -55.1 ps (hold -28.8 ps, 244 slew misses) to -15.3 ps and +7.9 ps in two
                                       passes; skew step 30 registers on 9 BUFx6f, +5.5 ps; netlist and DEF equal to
                                       run 17c's
``sarnen_cpr_shrunk``  route 17:40     shrink and place 17:05, clock tree 17:06
``sarnen_cpr_shrunk``  final 19:20     ECO pass 1 stopped with DRT-1231 and was routed in new sessions (-16.9 ps, +0.6
                                       ps, 0 markers), pass 2 -4.0 ps and +9.3 ps; skew step 12 registers on 4 BUFx6f;
                                       netlist and DEF equal to run 17d's
=====================  ==============  ==================================================================================

The equalities were read with ``md5sum`` on ``6_final.v`` and ``cmp`` on ``6_final.def`` without its header lines,
against the hand-run copies of runs 17c (``build/top/y2``) and 17d (``build/top/x3``) and against run 15's recorded
partition sign-off. So the figures of runs 17c and 17d are this commit's figures from a clean checkout.

The shrunk top's final stage stopped at its last recipe line, ``do-6_report elapsed do-gds``. Once the base's final
stage had ended, ``make -j 2`` had a free job slot, and the ORFS call of the outline change ran ``do-gds`` beside
``do-6_report``: KLayout found no ``6_final.def`` and the stage failed after its ECO and skew step had finished. That
line was run again by hand in the clone, in order (``make -j 1``, 12 s for the report and the GDS merge), the stage's
stamp touched, and ``make signoff`` started again at 19:20; every stage was then up to date, and it went on with the
views and ``scripts/signoff_all.sh``. Commit 1f2bccc makes every ORFS call of the Makefile run its targets in order
(``-j 1``); the settings that the stage hashes read are unchanged by it. That commit has not had a clean run.

Sign-off and own checks
-----------------------

``scripts/signoff_all.sh`` (8 threads a run) gave, each run recorded into ``runs/signoff.csv``, whose rows did not change
since every figure equals runs 15, 17c and 17d:

=====================  ==================  ============================================================================
configuration          verdict             figures
=====================  ==================  ============================================================================
``cpr_subcarrier``     ``SIGNOFF PASS``,   setup +3.6 ps at SS, hold +6.5 ps, IR 0.24%, power 34.2 mW (estimate),
                       28 checks           39,461 cells at synthesis
``sarnen_cpr``         ``SIGNOFF PASS``,   setup +4.6 ps at SS, hold +11.3 ps at FF, port skew 44.5 ps, clock slew 39.9
                       29 checks           ps, IR 0.91%, power 175.2 mW with the partitions (estimate)
``sarnen_cpr_shrunk``  ``SIGNOFF PASS``,   setup +2.0 ps, hold +8.5 ps, port skew 54.4 ps, clock slew 29.2 ps, IR 1.07%,
                       30 checks           die 63,696 um2 (goal 63,696), frozen logic and pin order against the base
=====================  ==================  ============================================================================

The lock was compared in each run. The own checks (``runs/own_checks.txt``):

=====================================  =========================================  =========================================
own check                              base (``sarnen_cpr``)                      outline change (``sarnen_cpr_shrunk``)
=====================================  =========================================  =========================================
four-state reset, loop latency         pass (141 control signals known; 9         pass (9 stages)
                                       stages)
scan shift                             pass, 40 chains, 202 to 433 flops          pass, 40 chains, 202 to 433 flops
flat timing, func SS                   **fail**, setup -2.3 ps (2 endpoints)      pass, setup +3.6 ps
flat timing, func FF and shift         pass, hold +4.5 ps at FF                   pass, hold +6.5 ps at FF
clock levels                           pass, 43.3 ps (SS), 41.7 ps (FF)           **fail**, 57.6 ps at SS (limit 55.6),
                                                                                  47.2 ps at FF
final targets                          pass, SLVT 0.8%, M7 tracks 33.3%           pass, SLVT 1.4%
summed IR drop                         pass, 1.12% VDD, 1.16% VSS                 pass, 1.31% VDD, 1.17% VSS
power sources, pins                    pass                                       pass, and the pin comparison with its
                                                                                  self-test
=====================================  =========================================  =========================================

The partition's scan shift and final targets pass for both (8 chains of 432 to 433 flops, SLVT 0.5%). So
``scripts/signoff_all.sh`` ended with ``signoff_all: FAIL, 2 not passed`` and ``make signoff`` with an error, on the two
own checks that miss; every ``signoff`` run passed.

Release
-------

``signoff run CONFIG --release`` ran on each configuration from a checkout of commit 18e0fe5 beside the locked limits,
on the clean run's build folder, 4 to 6 threads each.

=====================  ==================  =======================================================
configuration          verdict             the release run's figures
=====================  ==================  =======================================================
``cpr_subcarrier``     ``SIGNOFF PASS``,   as the recorded run; ``record`` compared them
                       29 checks
``sarnen_cpr``         ``SIGNOFF PASS``,   as the recorded run, ``levels`` against the partition's
                       30 checks           release run
``sarnen_cpr_shrunk``  ``SIGNOFF PASS``,   as the recorded run
                       31 checks
=====================  ==================  =======================================================

``runs/release_*.txt`` hold each run's key lines, taken from its log. ``runs/signoff_*.txt`` and ``runs/own_checks.txt`` are
written by ``scripts/signoff_all.sh`` in the clean clone and copied here unchanged.

A first release run of the base top, with ``-D flow`` given as an absolute path outside the project, failed ``levels``
(the partition's run lists only inputs inside the project, so no run matched the partition's GDS) and then ``record``
(its power, 38.3 mW, lacked the four partitions' 4 x 34.2 mW). With the build folder linked inside the project, both
passed.

Why flat timing reads the base's input links 6.9 ps worse
----------------------------------------------------------

Flat timing of run 17c missed at SS by 2.3 ps at ``cfg_in_data[6]`` and by 0.9 ps from ``dm1_ready`` into ``u_sc1``,
where sign-off of the same layout read +4.6 ps and +7.2 ps on those paths. The two path reports (sign-off's
``timing/func/SS/setup.rpt`` and the flat check's ``func-slow/setup.rpt``) have the same data path (363.7 ps from the
pin to ``down_data[6]``) and the same capture clock (665.4 ps, early). They differ only in the clock arrival that the
input delay counts from: 725.2 ps in sign-off, 732.1 ps in the flat session. Both SDCs take the port budgets' reference
from ``at_mean_arrival``, the register clock pin nearest the mean arrival. ``make -f checks.mk flat-reference-func-slow``
(``scripts/flat_reference.tcl``, a diagnosis and no check) on run 17c's layout, ``FLAT_FLOW=build/top/y2``, prints it:

==================================================  ==========  =========  ===========  ===========
register clock pin at SS                            early (ps)  late (ps)  midway (ps)  spread (ps)
==================================================  ==========  =========  ===========  ===========
flat reference ``u_sc0/estimate[30]``               622.9       732.1      677.5        109.2
sign-off's reference ``u_deskew0.read_pointer[2]``  627.4       725.2      676.3        97.8
the flow's reference ``u_config.address[3]``        624.5       724.3      674.4        99.8
``u_config.u_input.down_data[6]``, skewed           665.4       776.1      720.8        110.7
==================================================  ==========  =========  ===========  ===========

The flat mean over all 15,464 register clock pins is 677.5 ps, and the pin nearest it lies in a partition, whose longer
clock path spreads early and late by 109.2 ps, against 97.8 ps for the top register that sign-off takes. Setup reads
the reference's late arrival, so every input budget of the flat session starts 6.9 ps later than sign-off's. That is
the whole of the configuration link's difference (+4.6 - 6.9 = -2.3 ps) and most of the crossing's (+7.2 - 6.9 =
+0.3 ps; the other 1.2 ps lie in the partition, whose view reads the path that much better than its netlist). The
partition's copy of this layout came from run 18's partition, which repeats run 15's figure for figure.

Run 18x: skew cells graded to the need
--------------------------------------

A trial of the skew step on a copy of run 17a's second ECO pass (``build/top/y4``, 4 threads), with
``runs/patches/18x-skew-graded-cells.patch`` applied to ``flow/scripts/skew.tcl``. The step picks, for each leaf net,
the fastest of BUFx6f, BUFx4f, BUFx3 and BUFx2 whose assumed delay brings its worst register 9 ps past 0 (the flat
reference's 6.9 ps and a margin), or the slowest that the port window, the launch slack and the hold slack allow. The
cells' increments over BUFx6f are the Liberty's at 8 fF and 25 ps of input slew (SS: +4.7, +8.7, +17.7 ps; FF: +2.1,
+4.0, +7.8 ps). The same 30 registers on 9 buffers were chosen; the group of ``down_data[6]`` (8 registers, -15.3 ps)
took a BUFx4f and the other eight groups a BUFx6f, as before.

=======================================  ============================  ======================================
figure                                   committed step (run 17c)      graded cells (run 18x)
=======================================  ============================  ======================================
flow, setup WNS at SS after the step     +5.5 ps                       +8.1 ps
flow, the delayed registers' worst       +5.5 ps                       +11.0 ps
sign-off ``--only timing``: setup at SS  +4.6 ps                       +5.6 ps
sign-off: hold                           +11.3 ps                      +11.3 ps
sign-off: port skew at SS                44.5 ps                       47.9 ps (limit 55.6 ps)
flat timing, functional, SS, worst       -2.3 ps (``cfg_in_data[6]``)  -0.9 ps (``dm1_ready`` into ``u_sc1``)
flat timing, the configuration link      -2.3 ps                       +3.2 ps
flat timing, functional, FF hold         +4.5 ps                       +4.8 ps
=======================================  ============================  ======================================

So grading the cells clears the configuration link in flat timing and leaves the crossing into ``u_sc1``, whose
register lies inside the partition where the top cannot skew it. The trial ran sign-off's timing group only, and the flat
check in the functional mode only; shift mode, clock levels, DRC and the rest were not run on it. It is not in the flow:
it changes the final stage of both tops, and the clean run of this record was already under way on the committed flow.

Run 18y: the outline change's partition clocks moved back to the base's
-----------------------------------------------------------------------

The outline change's flat clock levels miss because the flat mean lies 3.1 ps before the top's own: its routed clock
reaches ``u_sc0`` and ``u_sc3`` 13.6 ps earlier than the base's (flat clock levels of runs 17a and 17d, SS). A trial on a
copy of run 18's shrunk final stage (``build/top/x4``, 8 threads) put one BUFx6f in front of each of those two clk pins,
legalized it with every other cell locked, routed the touched nets again (0 markers) and extracted the layout
(``runs/patches/18y-shrunk-partition-clock-buffers.tcl``, run as the skew step is run). The two pins came 14.8 and 14.0
ps later at SS, about where the base has them.

==========================================  =========================  ==========================
figure                                      run 18 (outline change)    run 18y
==========================================  =========================  ==========================
flat mean of all registers at SS            674.8 ps                   677.7 ps
flat clock levels, port registers, SS       57.6 ps, fail              55.2 ps, pass (limit 55.6)
flat clock levels, port registers, FF       47.2 ps                    45.3 ps
flat timing, functional, SS                 +3.6 ps                    -1.0 ps at ``cfg_in_data[7]``
flat timing, functional, FF hold            +6.5 ps                    +6.5 ps
flat timing, shift, SS and FF               pass                       pass
sign-off ``--only timing``: setup at SS     +2.0 ps                    +4.1 ps
sign-off: hold                              +8.5 ps                    +8.5 ps
sign-off: port skew at SS                   54.4 ps                    55.0 ps (limit 55.6 ps)
==========================================  =========================  ==========================

So the flat clock levels pass once the partitions' clocks are back where the base has them, and flat timing then misses
on the same configuration input link: the later flat mean takes a later reference register, so the link's input budget
starts later. In the flat measures the outline change's link has no room left between its port window and its setup,
and sign-off's port skew comes within 0.6 ps of its limit. The next step is on the link's data path (the wire from the
west pins and the hold buffers on it), not on its clock. Only sign-off's timing group and the flat checks ran on this
trial; it is not in the flow.
