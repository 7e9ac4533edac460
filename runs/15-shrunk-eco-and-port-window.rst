Run 17: the shrunk top's ECO routes again, and the skew step keeps to the port window
=====================================================================================

Run 16 left two things open: the outline-change revision's ECO, which stuck at 971 router markers, and flat timing, which
missed by 3.8 ps on the configuration input link and by 0.7 ps from ``dm1_ready`` into ``u_sc1``. This record covers
the cause of the stuck markers and the change to the ECO (commit b8f39ee), the skew step's new setup target and port
window (same commit), the runs that tried both on copies of run 16's databases, and the clean ``make signoff`` started on
that commit.

The stuck markers
-----------------

Two experiments on the shrunk top of run 16 (``build/top/o/sarnen_cpr_shrunk``), each in an OpenROAD session of its own
in the level's flow environment (``make run-sarnen_cpr`` with the shrunk revision's configuration), 8 threads:

=============================================  ========================================================================
experiment                                     result
=============================================  ========================================================================
ECO pass 1's database (1,070 new cells, every  global route converges after extra rounds: 0 overflow, 341,734 um, in
signal wire taken out), the flow's global      1 min (the shrunk ``5_route`` placement alone: 0 overflow, 337,901 um)
route (``GLOBAL_ROUTE_ARGS``)
the same, then ``detailed_route`` with the     12,238, 3,210, ... 50, 31, 28, 27, ... 1, 0 markers: 0 after the 12th
ECO's arguments                                iteration, 25 min in all
=============================================  ========================================================================

So the placement that the ECO's repair leaves is routable, and the detailed router reaches 0 on it from a fresh global
route, as the flow's route stage did on the shrunk top (0 after the 9th iteration). The first guess was the guides of
the ECO's incremental global route, which its last resort had routed along. Commit b8f39ee made the last resort start
from a fresh global route, in the ECO's own session. Run 17b-1 (``build/top/x``, the shrunk top of run 16 again, 8
threads) showed that guess wrong too: pass 1's first call stopped with DRT-1231 on ``_37188_/A`` as before, the next
call and one try of the 653 named nets came to 971, and the fresh global route (0 overflow, 339,782 um) with every net
routed again went 12,810, 4,261, 3,421, 1,522, 1,343, ... 1,026, 972 and then 971 for the 53 remaining iterations, at 0
seconds each. The one thing that the new session of the experiment did not share with the ECO's session is the router
call that had stopped with DRT-1231. So after that stop the router is not called again in the same session: its later
calls in that session had kept the same 971 markers whatever was taken out, which the wire length, equal to the um at
every one of those iterations, bears out. The base top never met DRT-1231 and its ECO came to 0 in seven iterations;
the shrunk top's band holds 4,206 hold buffers, most of them at y = 240 to 266 um, and pass 1 adds 1,070 cells (973 of
them hold buffers), 748 of them at y = 240 um and above, which is where the pin without access lies.

The ECO (``flow/scripts/eco.tcl``, commit a433009) now:

- routes the rest of a pass in new sessions once the router has stopped with DRT-1231 (``flow/scripts/eco_route.tcl``:
  it reads the database, routes, places the fillers and writes it back; after another DRT-1231 it takes those nets' wires
  out and the next session routes again);
- routes every net again from a fresh global route, with the flow's own arguments, in a new session, when more than 5
  markers remain;
- retries the nets that the markers name only while the markers are 50 or fewer, and stops when a try leaves as many
  markers as the one before (three tries of 653 nets had each given 971);
- after a pass that was routed in new sessions, writes ``6_eco_resume.tcl`` and ends, and the make recipe runs the
  script again for the next pass, which starts from that pass's database and parasitics;
- writes no congestion report from ``-end_incremental``, whose file had landed in the working folder under a control
  character's name.

The base's and the partition's ECO passes ended with 0 markers after the incremental route in runs 15 and 16 and never
met DRT-1231, so they take the same path as before.

The skew step's setup target and port window
---------------------------------------------

Flat timing of run 16 missed by 3.8 ps at ``cfg_in_data[14]``, a link register that the flow had at +5.6 ps and the
step had left alone (its target was 4 ps), and by 3.5 ps at ``cfg_in_data[6]``, a register that the step had delayed.
Flat timing counts the port budgets from the register nearest the mean of every register of the chip, partitions'
included, and read these input paths 9.4 ps worse than the flow. The step (``flow/scripts/skew.tcl``, commit b8f39ee)
now takes registers within 12 ps of a setup miss at SS. A register on a port path (its D from an input port, or an
output feeding an output port) is taken only if, with the buffer's assumed delay (1.05 x 32 ps at SS, 1.05 x 16 ps at
FF), it stays within 52.6 ps of the mean clock arrival at SS and at FF: sign-off's 55.6 ps less 3 ps, since run 16's
estimate of its worst port register, 50.4 ps, stood 3.1 ps above what sign-off measured. The mean and each register's
latency are read as the SDC's port budgets read them (``/opt/signoff/sdc.tcl``, ``::clock_arrival::measure``), and the
register that the budgets count from is left alone. The step's result is kept if the worst setup slack gains, or if
the delayed registers' worst slack gains and the worst slack does not fall.

Run 17a (``build/top/y``: run 15's base top with run 16's ECO result, this step run by hand at 4 threads, then the
final report and GDS) delayed 30 registers on 9 BUFx6f: 12 of the input link, 12 of the output link
(``u_config.u_output.down_data``) and 6 of the combiner's product registers of coefficient 7 (``u_combiner.g_coeff[7]``). The step's own figures: setup -15.3 to +5.5 ps,
hold +7.9 to +11.3 ps, the delayed registers' worst from -15.3 to +5.5 ps, 23.0 min.

Sign-off of run 17a (``build/signoff/sarnen_cpr_y``, recorded): ``SIGNOFF PASS sarnen_cpr``, 29 checks. Setup +4.6 ps
at SS (run 16: +2.2), hold +11.3 ps at FF (+7.7), port skew 44.5 ps (47.3), clock slew 39.9 ps, static IR 0.91%.
Own checks on run 17a: clock levels pass (port registers 43.3 ps at SS and 41.7 ps at FF from the flat mean, against
45.6 and 44.3 in run 16). Flat timing passes at FF in both modes and in shift at SS, and misses in the functional mode at
SS on two endpoints (run 16: ten):

======================================================  ==========  ==========
path                                                    run 16      run 17a
======================================================  ==========  ==========
``cfg_in_data[6]`` into ``u_config.u_input.down_data``  -3.5 ps     -2.3 ps
``cfg_in_data[14]``, the same                           -3.8 ps     +3.4 ps or more
``dm1_ready`` into ``u_sc1/u_fifo.write_pointer[0]``    -0.7 ps     -0.9 ps
======================================================  ==========  ==========

``cfg_in_data[6]``'s register already had one skew buffer, and a second would put it outside the port window. Its data
cross three hold buffers (56 to 59 ps each at SS) from a pin 85 to 112 um away, the placement that runs 16a to 16d
could not change without breaking global route. The ``dm1_ready`` path::

    500.0 1232.1 v input external delay  (reference u_sc0/estimate[30], 732.1 ps late)
     29.6 1270.0 v crossing_driver5942/Y (BUFx12f_ASAP7_75t_R)      at the south pin, x 111.4 um
     53.6 1323.5 v input307/A (BUFx3_ASAP7_75t_SL)                 119 um of wire north, slew 164 ps
     51.3 1374.8 v input307/Y
    ...  u_sc1's two hold buffers, input buffer and FIFO logic
         1697.4   data arrival;  1696.5 required (capture clock 1765.3 ps early, setup 35.8 ps)  slack -0.9 ps

Runs 12 and 13 recorded that repeaters on this crossing are slower than one strong driver, and that the 7 ps between the
partition's view and flat timing lie inside the partition. This path is left as it is.

The shrunk top with the ECO in new sessions
-------------------------------------------

Run 17b (``build/top/x``: run 16's shrunk route, the final stage of commit a433009 by hand in the order that
``eco/shrink.mk`` runs it, 7 threads, the skew step of commit b8f39ee):

======================================================  =========================================================
step                                                    result
======================================================  =========================================================
ECO pass 1, own session                                 repair as before (1,070 cells added, 307 resized); the
                                                        router stopped with DRT-1231 on ``_37188_/A`` in its
                                                        second iteration
pass 1's route, a new session                           11,934, 1,119, 694, 92, 30, 24, ... 1, 0 markers
pass 1                                                  setup -16.9 ps, hold +0.6 ps, 1 slew violator, 0 markers,
                                                        44.5 min
pass 2, a new session of the ECO (``6_eco_2.log``)      21 hold and 9 repair buffers; its own route 2,330, 186,
                                                        92, 7, 6, 1, ... 0 markers; setup -4.0 ps, hold +9.3 ps,
                                                        0 slew violators, 20.1 min; kept
skew step (32 ps assumed for a BUFx6f)                  2 registers on 2 buffers, setup -1.5 ps; the link's other
                                                        registers stood 55.1 to 60.2 ps from the mean by the
                                                        estimate and were left alone
======================================================  =========================================================

Sign-off of run 17b (``build/signoff/sarnen_cpr_shrunk_x``, recorded): ``SIGNOFF FAIL sarnen_cpr_shrunk``, 29 checks
pass and ``slack`` fails. Setup misses by 10.0 ps at SS on 8 endpoints of the configuration input link (-37.5 ps in all,
``cfg_in_data[12]`` the worst); hold +16.7 ps at FF, port skew 47.5 ps, clock slew 29.4 ps, static IR 1.07%, die area
63,695.9 um2 (goal 63,696), DRC, LVS, equivalence, gatesim and ``frozen`` (logic and pin order against the base's final
database) pass. Its own checks: clock levels pass (port registers 45.2 ps at SS and 33.2 ps at FF from the flat mean),
the pin comparison passes (264 north pins 14.040 um lower in order, the other edges equal), the final targets pass
(SLVT 1.4%), and flat timing misses in the functional mode at SS by 10.1 ps on the same 8 endpoints, passing at FF and
in shift.

The flow had put the worst of those paths at -0.2 ps, sign-off at -10.0 ps. The SDC counts the port budgets from the
register nearest the mean clock arrival, and the two chose different registers: the flow's SDC (written after the clock
tree, ``6_1_fill.sdc``) names ``u_combiner.g_coeff[0].product_carry[10]``, sign-off, on the final layout,
``u_combiner.g_coeff[2].product_carry[6]``, whose late arrival at SS is 729.9 ps. The base shows the same kind of
difference (``u_config.address[3]`` against ``u_deskew0.read_pointer[2]``), smaller there. The skew step's assumed
buffer delay was the other cause: a BUFx6f had added 20.8 ps of setup slack where 32 ps were assumed, so the estimate
placed the link's registers 55 to 60 ps from the mean where they would have stood about 10 ps nearer.

The skew step with the measured buffer delay
--------------------------------------------

Commit 14daf33 assumes 22, 15 and 11 ps for the BUFx6f at SS, TT and FF (20.8 ps measured at SS), takes a register if
one buffer mends its miss (its miss at most 95% of the assumed delay), and measures the delayed port registers again on
the routed and extracted buffers: the result is kept only if they stand within 54.6 ps of the mean (sign-off's 55.6 ps
less 1 ps), beside the earlier conditions.

Run 17d (``build/top/x2``, then ``build/top/x3``): the skew step on run 17b's ECO result (pass 2), 7 threads. It took 12
registers of the input link on 4 BUFx6f, 10 of them ones that the old estimate had left out: setup -4.0 to +10.7 ps, hold +9.3 to +8.5 ps, the
delayed registers' worst from -4.0 to +11.1 ps. Their farthest stood 54.4 ps from the mean once routed, which the
script of that moment, still at 52.6 ps, did not keep; commit 14daf33 keeps results within 54.6 ps, and ``build/top/x3``
is that result (the step's own ``6_skew.odb``) with the final report and GDS run on it, which is what the committed
step gives from the same database at the same thread count.

Sign-off of run 17d (``build/signoff/sarnen_cpr_shrunk_x3``, recorded): ``SIGNOFF PASS sarnen_cpr_shrunk``, 30 checks.
Setup +2.0 ps at SS, hold +8.5 ps at FF (+21.1 ps at TT), port skew 54.4 ps (limit 55.6 ps), clock slew 29.2 ps, static
IR 1.07%, die area 63,695.9 um2 against the goal of 63,696 um2; DRC on 130 of 648 windows, LVS, equivalence, gatesim,
``frozen`` (logic and pin order against the base's final database of run 17a) and levels pass.

Run 17c (``build/top/y2``): the base's skew step of commit 14daf33 on run 16's ECO result at 7 threads. It chose the same
30 registers on 9 buffers as run 17a (4 threads): setup -15.3 to +5.5 ps, hold +11.3 ps, the delayed port registers at
most 44.5 ps from the mean once routed, kept, 15.6 min. Its sign-off (``build/signoff/sarnen_cpr_y2``, recorded): ``SIGNOFF PASS sarnen_cpr``,
29 checks, with run 17a's figures to the tenth of a ps (setup +4.6 ps, hold +11.3 ps, port skew 44.5 ps, IR 0.91%).

Clean checkouts
---------------

``make signoff NUM_CORES=7`` was started on clean clones of commit b8f39ee and then of commit a433009, and each was stopped
when the next change to the flow was found on the copies above. The clone of a433009 had finished the partition: its
ECO gave the same figures as run 15's (setup -52.3 to +3.6 ps, hold +6.5 ps, 98 cells added, 0 markers), so the ECO's
new sessions leave a level whose router never stops as it was. No clean build of the present commit has run, and its
sign-off figures above come from the copies.
