Run 19: faster cells on the last paths, a crossing repeater, and the clean run
==============================================================================

Run 18 left two of the project's own checks missing by a few ps, both traced to the configuration input link and the
``dm1_ready`` crossing (runs/16-clean-signoff.rst): flat timing of the base at SS (-2.3 ps at ``cfg_in_data[6]``, -0.9
ps from ``dm1_ready`` into ``u_sc1``) and the outline change's flat clock levels (57.6 ps, limit 55.6 ps). Both came
from the same place: the link's data paths left no room, so the skew step delayed its registers' clocks up to the port
window, and the flat measures, whose port-budget reference and mean include the partitions' registers, then read them a
few ps over. This record covers the change of the final stage's last step (``flow/scripts/skew.tcl``), its trials on
copies of run 18's ECO results, and the clean ``make signoff`` on it.

What the paths showed
---------------------

Read in flat sessions on run 18's base (``sta`` with both netlists, SS and FF; the report lines are quoted below):

- The link's worst path, ``cfg_in_data[6]`` to ``u_config.u_input.down_data[6]``, spent 200 ps at SS in four hold
  buffers (BUFx2, RVT, 28.4 to 58.5 ps each) and 128 ps in its input buffer (BUFx2, LVT, 27.2 ps) and three gates of RVT
  (NAND2x1 12.8 ps, OA211x2 67.4 ps, AOI21x1 20.8 ps). At FF it kept 22.0 ps of hold, so no hold buffer could go, but
  the gates had never been offered SLVT: the ECO stops after two passes, and the skew step then mended the miss with the
  clock.
- The ``dm1_ready`` crossing: the buffer at the south pin (BUFx12f) drives 119 um of wire, mostly M5 along the west edge
  of the spine channel, to the channel's buffer (BUFx3, SLVT) beside ``u_sc1``. The wire took 53.6 ps and left 163.9
  ps of slew, after which the channel's buffer took 51.3 ps. Hold on that path at FF was 81.3 ps. The capturing
  register lies inside the partition, so no later clock could help it.

::

    dm1_ready, flat, SS                    Cap   Slew  Delay   Time
      crossing_driver5942/Y (BUFx12f_R)   32.1   24.7   29.6 1270.0
      input307/A (BUFx3_SL)                     163.9   53.6 1323.5
      input307/Y (BUFx3_SL)                8.3   34.5   51.3 1374.8
      ...                                                     -0.9   slack (VIOLATED)

The change
----------

``flow/scripts/skew.tcl`` now works in three parts on the ECO's result, and keeps the result only if setup gains and
hold, slew, capacitance and the port window stay met (as before), and if neither the swapped paths, the delayed
registers nor the repeated crossings lose:

1. Each gate and buffer on the worst path of every endpoint within 12 ps of a setup miss at SS takes the SLVT cell of
   the same footprint (``replace_cell``; no wire changes). Hold buffers, registers, cells kept from repair and the
   partitions are left alone. A swapped cell goes back to its own threshold voltage if any path through it then keeps
   less than 16 ps of hold at SS, TT or FF (first 10 ps; see run 19c).
2. The registers that still miss take a later clock as before, with the cell graded to the need (run 18x's patch, now in
   the script): the fastest of BUFx6f, BUFx4f, BUFx3 and BUFx2 that brings the register 9 ps past 0, or the slowest that
   the port window, the launch slack and the hold slack allow.
3. A south crossing into a north partition within 12 ps of a miss gets one repeater (BUFx6f, SLVT) in the rows nearest
   the wire's middle, which lie in the spine channel, if its paths keep 30/20/15 ps of hold at SS/TT/FF beyond the
   keep margin.

Trials
------

Each trial ran the changed step at 7 threads on a copy of run 18's build folder, with ``6_1_fill.odb`` set back to the
ECO's kept pass (``6_eco_pass2.odb``), then ``do-6_report`` and the GDS merge, then ``signoff run --only timing`` (4
threads) and the flat checks of ``checks.mk``.

=====  ======================  ====================================  ==========================================
trial  folder, revision        the step                              figures
=====  ======================  ====================================  ==========================================
19a    ``build/top/z``, base   graded skew cells and the crossing    flow setup -15.3 to +10.8 ps; 30 registers
                               repeater, no SLVT part                on 9 cells (one BUFx4f); the ``dm1_ready``
                                                                     crossing 8.6 to 42.5 ps in the flow
19b    ``build/top/zs``,       all three parts, 10 ps of hold kept   50 cells on the worst paths of 12 endpoints
       outline change          by a swapped cell                     took SLVT, none went back; flow -4.0 to
                                                                     +14.1 ps, hold +9.3 ps; no register delayed,
                                                                     no crossing within the target
19c    ``build/top/z2``, base  all three parts, 10 ps                119 cells on 31 endpoints, 4 back for hold;
                                                                     the crossing repeated; flow -15.3 to +13.9
                                                                     ps, hold +7.9 ps; no register delayed
19d    ``build/top/zs3``,      all three parts, 16 ps (committed)    48 cells, 2 back for hold; flow +14.1 ps,
       outline change                                                hold +9.3 ps; 1.9 min
19e    ``build/top/z3``, base  all three parts, 16 ps (committed)    118 cells, 5 back for hold; flow +13.9 ps,
                                                                     hold +7.9 ps; 13.8 min
=====  ======================  ====================================  ==========================================

Sign-off's timing group (``signoff run --only timing``) and the own flat checks on the trials:

==========================================  ==============  ==============  ==============  ==============
figure                                      run 18, base    19e, base       run 18,         19d, outline
                                                                            outline change  change
==========================================  ==============  ==============  ==============  ==============
sign-off setup at SS                        +4.6 ps         +12.0 ps        +2.0 ps         +6.9 ps
sign-off hold                               +11.3 ps        +7.0 ps (FF)    +8.5 ps         +15.8 ps
sign-off port skew at SS                    44.5 ps         32.2 ps         54.4 ps         46.7 ps
flat timing, functional, SS                 **-2.3 ps**     +3.6 ps         +3.6 ps         +3.6 ps
flat timing, functional, FF hold            +4.5 ps         +0.1 ps         +6.5 ps         +6.5 ps
flat timing, shift, SS setup and FF hold    pass            pass (+0.3 ps)  pass            pass (+5.5 ps)
flat clock levels, port registers, SS       43.3 ps         38.3 ps         **57.6 ps**     45.1 ps
flat clock levels, port registers, FF       41.7 ps         34.4 ps         47.2 ps         34.2 ps
==========================================  ==============  ==============  ==============  ==============

Trial 19c gave the same figures as 19e, and 19b the same as 19d except sign-off hold (+14.3 ps). The flat setup of
+3.6 ps in both revisions lies inside the partitions (``estimate[51]`` to ``u_derotator``), which is the partition's
own sign-off figure; the top's own paths read +10.2 ps (outline change) in flat timing.

The base's flat hold at FF, +0.1 ps from ``cfg_id[2]`` to ``u_config.u_input.down_data[32]``, passes with no margin.
Its data path is the same cell for cell as in run 18 (where it read +4.5 ps); the register's clock arrives 3.0 ps
later and its hold time reads 1.5 ps longer, since the leaf that drives it no longer loses the link's registers to
skew buffers. Sign-off reads the path at +7.0 ps; the flow's own figure for it was not read. The flow's port-budget
reference (``u_config.address[3]``, fixed after the clock tree), sign-off's and the flat session's (``u_sc3``'s
``u_history.stage[821]`` at FF here, ``u_sc0``'s ``stage[776]`` in run 18) are three different registers, which is the
open item on the flow's reference below.

The clean run
-------------

A clean clone of commit e34ce38 (``/var/cache/sarnen-cpr/clean/c10``) built, at 7 threads and from an empty build
folder, the partition to its final stage and views, and both tops up to routing (``make final-cpr_subcarrier``, ``make
abstract ABSTRACT_SOURCE=6_final``, ``make place-sarnen_cpr``, then both tops' ``route.done`` under ``make -j 2``), from
21:50 to 23:21 UTC on 2026-12-26. Commit 359dfb2 (the changed step) was then pulled into the clone, and ``SIGNOFF_JOBS=14
make signoff NUM_CORES=7 BUILD=build/flow`` found every stage up to routing up to date, since the hashes of their inputs
are the same in both commits, and ran the rest:

=====================  ==============  ==================================================================================
level                  stage, ended    result
=====================  ==============  ==================================================================================
``cpr_subcarrier``     final 22:40     synthesis 21:50, route 22:22; ECO -52.3 ps to +3.6 ps setup, +6.5 ps hold in one
                                       pass, as in run 18; views 22:41
``sarnen_cpr``         route 23:12     synthesis 22:42, place 22:46, clock tree 22:47
``sarnen_cpr_shrunk``  route 23:21     shrink and place 22:46, clock tree 22:48
``sarnen_cpr``         final 00:12     ECO from -55.1 ps to -15.3 ps and +7.9 ps in two passes (33.6 min); the step:
                                       118 cells on SLVT (5 kept for hold), the ``dm1_ready`` crossing repeated (8.6 to
                                       41.5 ps), no skew buffer; flow +13.9 ps, hold +7.9 ps (14.4 min); netlist and
                                       DEF equal to trial 19e's
``sarnen_cpr_shrunk``  final 00:29     ECO pass 1 -16.9 ps and +0.6 ps (43 min, routed in new sessions after DRT-1231),
                                       pass 2 -4.0 ps and +9.3 ps; the step: 48 cells on SLVT (2 kept for hold), no
                                       skew buffer, no crossing within the target; flow +14.1 ps (1.7 min); netlist and
                                       DEF equal to trial 19d's
views                  00:34           both revisions' hand-off views
=====================  ==============  ==================================================================================

The race that stopped run 18's last recipe line did not come back: every ORFS call now runs its targets in order
(commit 1f2bccc), and no step of run 19 was run by hand. The equalities were read with ``md5sum`` on ``6_final.v`` and
``cmp`` on ``6_final.def`` without its comment lines.

``scripts/signoff_all.sh`` (14 threads a run) then gave, each run recorded into ``runs/signoff.csv`` and the lock
compared:

=====================  ==================  ============================================================================
configuration          verdict             figures
=====================  ==================  ============================================================================
``cpr_subcarrier``     ``SIGNOFF PASS``,   setup +3.6 ps at SS, hold +6.5 ps, IR 0.24%, power 34.2 mW (estimate);
                       28 checks           the same figures as runs 15 and 18
``sarnen_cpr``         ``SIGNOFF PASS``,   setup +12.0 ps at SS, hold +7.0 ps at FF, port skew 32.2 ps, clock slew 29.8
                       29 checks           ps, IR 0.91%, power 175.1 mW with the partitions (estimate)
``sarnen_cpr_shrunk``  ``SIGNOFF PASS``,   setup +6.9 ps at SS, hold +15.8 ps, port skew 46.7 ps, clock slew 29.4 ps,
                       30 checks           IR 1.07%, die 63,695.9 um2 (goal 63,696); frozen logic and pin order against
                                           the base pass
=====================  ==================  ============================================================================

Every own check passed on both revisions (``runs/own_checks.txt``):

==========================================  ================================  ================================
own check                                   base                              outline change
==========================================  ================================  ================================
four-state reset, loop latency (RTL)        pass (141 signals known; 9        the same RTL
                                            stages, limit 10)
loop latency on the routed netlist          9 stages                          9 stages
scan shift (Verilator, routed netlist)      40 chains, 202 to 433 flops,      the same
                                            0 wrong bits
partition scan shift and final targets      8 chains, 432 to 433 flops;       the same partition
                                            SLVT 0.5%, utilization 53.1%
flat timing, functional, SS setup           +3.6 ps (in the partitions; top   +3.6 ps (top to top +10.2 ps)
                                            to top +6.0 ps, ``dm1_ready``
                                            into ``u_sc1`` +34.5 ps)
flat timing, functional, FF hold            +0.1 ps (``cfg_id[2]``)           +6.5 ps
flat timing, shift, SS and FF               setup +1094.1 ps, hold +0.3 ps    +1096.4 ps, +5.5 ps
flat clock levels, port registers           38.3 ps (SS), 34.4 ps (FF)        45.1 ps (SS), 34.2 ps (FF)
partitions' registers from the flat mean    -5.2 to +10.2 ps (SS)             -12.9 to +17.0 ps (SS)
final targets                               SLVT 1.2% (336 of 27,686), M7     SLVT 1.6% (451 of 28,038), the
                                            tracks 33.3% free, pins, chip     same targets
                                            connections
summed IR drop (VDD, VSS; limit 2%)         1.12%, 1.16%                      1.31%, 1.17%
power sources                               pass                              pass
pin comparison with the base, self-test     (not applicable)                  pass, pass
==========================================  ================================  ================================

``make signoff`` ended with exit 0 at 01:40 UTC on 2026-12-27.

Sign-off's worst setup path on the base is now ``cfg_in_data[24]`` into ``u_config.u_input.down_data[24]`` (+12.0 ps)
and on the outline change ``cfg_in_data[10]`` into ``down_data[10]`` (+6.9 ps): the configuration input link still sets
the top's setup figure, with no register's clock moved. The base's worst hold is ``cfg_id[2]`` into
``down_data[32]`` at FF (+7.0 ps), whose flat figure (+0.1 ps) is discussed above.

Release 1.1
-----------

``signoff run --release -j 4`` from a checkout of 359dfb2 (a clone whose ``build/flow`` is a link to run
19's build folder, the lock compared), the partition first and then both tops side by side, 01:07 to 01:58 UTC:
``cpr_subcarrier`` ``SIGNOFF PASS`` (29 checks), ``sarnen_cpr`` ``SIGNOFF PASS`` (30), ``sarnen_cpr_shrunk``
``SIGNOFF PASS`` (31, frozen logic and pin order against the base included). Key lines are in ``runs/release_*.txt``.
Commit 359dfb2 carries the annotated tag ``release-1.1``.

What stays open
---------------

- The clone built the stages up to routing at commit e34ce38 and the rest at 359dfb2. Their inputs are the same, and
  the stage hashes say so, but ``make signoff`` has not run from an empty clone of one commit, end to end, on 359dfb2.
- The base's flat hold at FF has no margin (+0.1 ps in the functional mode, +0.3 ps in shift at ``cfg_id[2]``): the
  flow judges input paths against its own port-budget reference, fixed after the clock tree, and the ECO's 25 ps of hold
  margin then left 7.0 ps in sign-off and 0.1 ps in the flat analysis.
- The flow's, sign-off's and the flat session's port-budget references are three registers; the ECO and the final step
  should read the constraints again on the extracted layout.
- The useful-skew part of the step found no register to delay in either revision and is kept for later changes; it
  ran on the trials 19a only.
