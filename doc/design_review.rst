Design review
=============

The plan was reviewed twice against the requirements by reading, each time looking for cases that break it: ordinary operation,
limits and mode changes, the budgets and the floorplan. The table keeps every finding with its failing case, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their plusargs (tb/sarnen_cpr_tb.sv), model tests by
their module under model/, and flow runs by their record under runs/.

First review
------------

=====  ========  ==================================================  ================================================  ==============================
item   severity  failing case                                        fix                                               covered by
=====  ========  ==================================================  ================================================  ==============================
O1     serious   at W = 16 after a restart the first 8 advances      accumulators cleared at reset and restart; a      model ``test_window``;    
                 subtract trailing products of stale SRAM words      fill counter forces trailing products to zero     bench ``test=acquire`` and
                 and history codes, and the sliding sum never        until W/2 words have entered                      ``test=restart`` (exact
                 forgets them                                                                                          output comparison)
O2     serious   coefficients cut to 5 bits by dropping bits         6-bit coefficients and data, rounded to nearest   model ``test_slicer``
                 decide a clean corner as 1 instead of 3 at an       with saturation
                 estimate one LSB off identity
O3     moderate  a 20 x 12 multiply, round and saturate do not fit   gain held Booth-encoded, partial products in      placed timing of the top: -75.5 ps
                 one stage at SS with 5% OCV                         stage 8, sum, round and saturate in stage 9       before, +27.5 ps after (runs 03 and 04)
O4     moderate  a corner symbol clips within 20.7 degrees of 45     input levels ±20 and ±60 (second review, item     model ``test_input_range``
                 degrees of phase                                    R5), E held at 1.6 of unitary                     range; bench
                                                                                                                       ``test=workload`` at 45 degrees
L1     serious   a reset during backpressure never reaches           each gate's enable is the advance OR the level's  bench ``test=reset``
                 registers behind closed clock gates, and stale      reset
                 words leave after reset
L2     serious   an empty window gives E = 0, which locks the        E held at the seed and the gain loop frozen       model ``test_acquisition``;
                 estimate to equal columns                           until the window is full plus 3 advances          bench ``test=acquire``
L3     serious   a restart that holds the advance low until the      restart flushes in one advance; FIFOs and         bench ``test=restart``; model
                 pipeline is clear hangs the block                   deskew alignment kept; W/4 + 12 words dropped     ``test_restart``
L4     moderate  a registered ready accepts a word on the edge that  every ready masked with the reset behind it,      bench ``test=reset``
                 resets the logic behind it                          ``cfg_in_ready`` included
B1     serious   the 12 um spine cannot hold the combiner and 360    pair sums of facing partitions at their port      global route of the top (runs 04, 06
                 loop nets                                           rows, 224 nets along the spine; M5 keeps 90% of   08 and 09): no overflow since run 08a,
                                                                     its tracks in global routing                      0 router markers in run 09's route and
                                                                                                                       in every pass of its ECO; the shrunk
                                                                                                                       revision routes with 0 overflow and 0
                                                                                                                       markers (run 11); with the resistance-
                                                                                                                       aware route both revisions route with
                                                                                                                       0 overflow and 0 markers (run 15); but
                                                                                                                       four other placements of the top
                                                                                                                       overflowed at the spine's crossings
                                                                                                                       (run 16a to 16d), so the margin is
                                                                                                                       thin; the shrunk revision's ECO routes
                                                                                                                       to 0 markers in new sessions (run 17d)
B2     moderate  flat deskew SRAMs may not reach the grid            SRAMs upright (second review, item R1); M5 and    floorplan check, vias on both supplies
                                                                     M6 straps of at most 4 um pitch over the band     of every band SRAM (run 03)
B3     moderate  single-track M7 straps drop too much between chip   chip M8 connection pitch derived in the plan,     the top's IR check with those sources
                 connections 20 um apart                             10 um from the routed top's drop; drop judged     (run 08d): 1.34% at 10 um, 1.52% at
                                                                     from those points                                 12 um; summed with the partition 1.58%;
                                                                                                                       1.34% again in run 12a
B4     moderate  a clock root at the die center is off the           root at the spine and channel crossing, the same  insertion delay to each partition pin
                 partitions' pins and moves with the outline change  in both revisions                                 (``make check-clock-levels``, run 09):
                                                                                                                       303 to 333 ps at SS in run 12a,
                                                                                                                       partitions' registers -23.2 to +6.6 ps
                                                                                                                       from the flat mean (limit 55.6 ps);
                                                                                                                       run 19: base clk pins 391.3 to
                                                                                                                       406.7 ps at SS, partitions'
                                                                                                                       registers -5.2 to +10.2 ps from the
                                                                                                                       flat mean; shrunk revision: clk
                                                                                                                       pins 380.4 to 410.3 ps, registers
                                                                                                                       -12.9 to +17.0 ps, port registers
                                                                                                                       45.1 ps (SS, limit 55.6 ps): both
                                                                                                                       pass. The root stays, but the
                                                                                                                       shrunk's routed clock reaches the
                                                                                                                       clk pins -14.2, -6.1, +19.0 and
                                                                                                                       -14.0 ps from the base's (u_sc0 to
                                                                                                                       u_sc3, SS): passes, left as it is
=====  ========  ==================================================  ================================================  ==============================

Second review
-------------

=====  ========  ==================================================  ================================================  ==============================
item   severity  failing case                                        fix                                               covered by
=====  ========  ==================================================  ================================================  ==============================
R1     serious   deskew SRAMs turned by 90 degrees, which a FinFET   SRAMs upright (R0 or MY); band 48 um high, 35.6   floorplan check (macro
                 process forbids; upright they fit neither band      um after the outline change                       orientation) in CI
R2     serious   a restart requested while the core is stalled is    restart pending in the top until the next         bench ``test=restart``
                 applied behind closed gates and the sums keep 56    advance, delivered with its settings beside that
                 words that are never subtracted                     advance
R3     serious   the gain is not reloaded when the window changes,   gain and its Booth form loaded with G0 of the     bench ``test=restart`` (GAIN
                 so E is an eighth of its target after W = 128 to    window at reset and restart                       read); model ``test_acquisition``
                 W = 16                                                                                                gain reload
R4     serious   a reset in mid-traffic loses the lanes' alignment,  equalizer links closed from reset until the       bench ``test=reset`` and
                 which no fixed discard count restores               deskew is enabled; all equalizers restart from    ``test=skew``
                                                                     one common symbol, discard counts set first
R5     moderate  a 45 degree polarization rotation with a -45        input levels ±20 and ±60 (worst case 120), E      model ``test_input_range``
                 degree common phase takes X to 144, beyond a byte   seed and target 1.6 of unitary; output levels     range
                                                                     and thresholds unchanged
=====  ========  ==================================================  ================================================  ==============================

Found during implementation
---------------------------

The reference model showed one more limit of the plan.

=====  ========  ==================================================  ================================================  ==============================
item   severity  failing case                                        fix                                               covered by
=====  ========  ==================================================  ================================================  ==============================
R6     moderate  a restart or reset with the channel rotated by      the acquisition range (about 19 degrees) is       model ``test_acquisition``;
                 more than about 19 degrees locks the loop to a      stated in the interface document; software        bench ``test=acquire`` stays
                 rotated constellation                               restarts only within it                           within the range
=====  ========  ==================================================  ================================================  ==============================

Snapshot change
---------------

The functional change of the tapeout revision (the estimate snapshot, see the interface document, section Estimate snapshot)
was read against the requirements before it was built. Bench runs are those of the patched bench (eco/snapshot/tb.patch), and
the faults are those of the revision's sign-off configuration.

=====  ========  ==================================================  ================================================  ==============================
item   severity  failing case                                        fix                                               covered by
=====  ========  ==================================================  ================================================  ==============================
S1     serious   "E as it stands when the write is accepted" allows  ADV_COUNT is copied on the same edge as E, and    every snapshot of every run
                 E(a-1) or E(a), and in traffic neighbouring         the interface states the edge; the copy is        compared with the reference's
                 estimates differ, so a late copy passes a bench     exactly E(n) with n from ESTIMATE_ADV             E(n); fault
                                                                                                                       snapshot_fault_late_copy
S2     serious   a snapshot bit in CTRL makes a monitor write        SNAPSHOT has an address of its own (0x0E)         bench test=skew: a snapshot
                 ENABLE, which can set it while the equalizers                                                         between a clear and a set of
                 retrain and restart the deskew's pairing                                                              ENABLE leaves every eqK_ready
                                                                                                                       at 0
S3     moderate  at 100% coverage and 29 of 30 mutants, the 90% and  the revision's configuration raises the line and  sign-off coverage, mutants and
                 85% bars pass with the new logic untested           branch bars to 100% and lists four faults that    faults (four of four caught)
                                                                     the bench must catch
S4     moderate  the closure's whole-design repair would resize and  the ECO repairs only its own cone and holds       sign-off frozen and the ECO
                 buffer the signed-off configuration link for no     every other cell and net with dont_touch; the     stage's own comparison outside
                 new cause                                           stage fails if anything outside changes           the cone; its net part misses
                                                                                                                       (signoff/pending)
S5     moderate  a register map kept as a patch would leave the      the interface document is edited in place, the    base bench on the base design,
                 committed document describing the base only         new rows marked as the tapeout revision's         patched bench on the tapeout
                                                                                                                       revision
=====  ========  ==================================================  ================================================  ==============================

Spare cells and metal fix
-------------------------

The spare cells of the tapeout revision and the first metal-only fix on them (the snapshot at a restart, see the interface
document, section Snapshot at a restart) were read against the requirements before they were built. Bench runs are those of the
fix's patched bench (eco/metal_fix/tb.patch), and flow runs are named by their record under runs/.

=====  ========  ==================================================  ================================================  ==============================
item   severity  failing case                                        fix                                               covered by
=====  ========  ==================================================  ================================================  ==============================
M1     serious   an automatic-snapshot bit in CTRL makes a monitor   no control bit: every applied restart takes the   fix bench: a restart in
                 write ENABLE, and software's restart write of 0x3   copy                                              mid-traffic copies E(r-1) with
                 clears it before the restart it should capture                                                        ESTIMATE_ADV = RESTART_ADV - 1;
                                                                                                                       CTRL tests as on the tapeout
M2     serious   spare flops hung on the ungated leaves repeat the   one spare flop a group on a clock buffer of its   the tapeout revision's
                 snapshot ECO's first layout, whose 97 new flops     own beside the nearest ungated leaf, one new      sign-off ``slack`` and
                 moved sign-off's port-budget reference by 8.6 ps    load on each parent net                           ``clocks``
                 and took ``cfg_in_data`` to -0.3 ps                                                                   (run 24)
M3     serious   rerouting whole joined nets, as the tapeout stage   every other wire held with the FIXED type, new    sign-off ``frozen`` with
                 does, would change masks that the fix must reuse    branches on M2 to M4, the stage stops before      ``layers`` V4 to M7; the
                                                                     routing on a joined net with a shape on V4 or     stage's list of start nets
                                                                     above                                             routed again
M4     serious   a read-back of a new control bit enters the         a change with no new read path: the restart       the fix revision's sign-off
                 read-data merge, the ECO's critical path, through   joins the snapshot's copy enable                  ``slack``
                 a gate that cannot be sized
M5     moderate  one group of the first mix cannot build a register  mix and density derived from that count (plan,    the own spare check's mix and
                 with enable, reset, address compare and read-merge  section Spare cells)                              group figures
                 bit (about 15 cells with QN-only flops)
M6     moderate  STATUS[1] clears two edges before the restart is    outcomes defined by the application edge          fix bench: SNAPSHOT writes on
                 applied, so outcomes defined by it are ambiguous                                                      the edges before, at and after
                                                                                                                       it
M7     moderate  standing statements (a restart leaves the copy and  marked as holding for the revisions before the    the tapeout bench on the
                 STATUS[3]; a snapshot and a restart in one packet   fix                                               tapeout revision, the fix's
                 keep the copy) become false on the fix revision                                                       bench on the fix revision
M8     moderate  six hours for make signoff of five configurations   stage times, threads and peak memory tabled;      the clean make signoff
                 are not shown                                       finished levels judged beside the later stages
M9     moderate  the 25 um reach of the spares was checked nowhere   the own spare check measures it                   its bad input without one group
M10    moderate  a patch mapped by ABC for delay yields masters      the patch is synthesized with every other master  the stage's check that every
                 that no spare matches, and none may be resized      dont_use                                          patch cell found a spare
=====  ========  ==================================================  ================================================  ==============================
