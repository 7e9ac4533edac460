Run 16: the configuration input link, four placements that did not route, and useful skew
=========================================================================================

Run 15's base top failed sign-off only on setup, by 18.0 ps at SS on five endpoints of the configuration input link. This
record covers the cause, four placements tried to remove it (none routed), the useful-skew stage that closed it, and the
outline-change revision's ECO.

Cause
-----

Sign-off of run 15 (``build/signoff/sarnen_cpr_o``, SS, functional mode), worst path::

    Startpoint: cfg_in_data[6] (input port clocked by clk)
    Endpoint: u_config.u_input.down_data[6]$_DFFE_PP_
                                  0.6100    1.3371 ^ input external delay
         1    8.3401    0.0688    0.0323    1.3695 ^ cfg_in_data[6] (in)
         1    4.0887    0.0377    0.0558    1.4253 ^ hold10182/Y (BUFx2_ASAP7_75t_R)
         1    7.1472    0.0594    0.0585    1.4838 ^ hold9035/Y (BUFx2_ASAP7_75t_R)
         1    4.7140    0.0420    0.0578    1.5417 ^ hold10183/Y (BUFx2_ASAP7_75t_R)
         1    0.6855    0.0111    0.0290    1.5706 ^ input300/Y (BUFx2_ASAP7_75t_L)
         2    1.5529    0.0174    0.0285    1.5991 ^ hold9036/Y (BUFx2_ASAP7_75t_R)
         1    1.5905    0.0266    0.0675    1.6796 v _23799_/Y (OA211x2_ASAP7_75t_R)
                                            1.7009   data arrival time
                                            1.6828   data required time
                                           -0.0180   slack (VIOLATED)

The input budget leaves 501 ps of the 1,111 ps cycle, measured from the port registers' mean clock. The link's registers
stood 85 to 112 um east of the west pins (x 85.5 to 112.4 um, y 248.7 to 258.7 um; the pins at x 0, y 206.1 to 229.1
um), and the four hold buffers along that wire each drove 4 to 7 fF, 56 to 59 ps apiece at SS against 11 to 12 ps at
FF. FF needs them: the same link held only +7.2 ps of hold at FF (``cfg_id[2]`` into ``down_data[32]``), with a 0 ps
minimum input delay against a capture clock 83 ps later than the reference pin's early arrival. The five failing
endpoints kept 27 to 35 ps of hold slack at FF and launch only into the configuration unit's decode.

Four placements that did not route (runs 16a to 16d, build/top/p)
-----------------------------------------------------------------

Each started from run 15's partition and synthesis, at 7 threads, and was judged at global routing, which runs 30
rounds against overflow and then drops non-default rules and runs 30 more. Run 15 itself had needed 21 rounds.

==== ========================================================== ==========================================================
run  placement of the link's 393 cells                          global placement, global routing
==== ========================================================== ==========================================================
16a  fences against lanes 0's and 3's register files' pin faces 30 rounds, then the ``core_clock`` rule dropped; stopped.
     (x 15.84 to 25.58 and 215.34 to 222.78 um, y 231.12 to     The west fence's box came out 70% full, against the
     239.12 um)                                                 register file's pin face.
16b  fences between the die's edges and those register files    1,577 iterations (903 in run 15), 12.97% of area inflation
     (x 1.08 to 5.48 um, y 231.12 to 248.86 um; east 233.14 to  (6.05%), legalized HPWL 270,057 um (242,208). 18,651
     237.65 um)                                                 overflow after three rounds of a plain global route
                                                                (13,242 for run 15), in the channel by the spine;
                                                                stopped.
16c  the same rows, cells set in order and FIRM through global  872 iterations, 5.85%, HPWL 263,252 um. 197 overflows after
     placement, then released                                   25 rounds where the spine meets the band, on the combiner's
                                                                stage-8 sums past lanes 1's and 2's register files; the
                                                                combiner clock's rule dropped; stopped.
16d  as 16c, with lanes 1's and 2's register files at the far   779 iterations, 5.61%, HPWL 260,092 um. 493 overflows after
     ends of their quarters, as in the shrunk top               25 rounds at the channel's crossing, on the combiner's
                                                                channel broadcast nets; stopped.
==== ========================================================== ==========================================================

Each try's global routing was the flow's own, resistance-aware; the three-round figures of 16b come from a plain global
route of the placed layouts in a session of their own. In 16c and 16d the nets that the congestion reports name are the
combiner's, not the link's; those of 16a and 16b were not read. Run 15's global routing had converged with little room,
and each change of the placement moved the combiner's overflow from one bottleneck of the spine to another. The
floorplan and placement went back to run 15's (commit 71786b9). Making the spine's crossings robust is left open.

Useful skew after the ECO (flow/scripts/skew.tcl)
-------------------------------------------------

The final stage now runs ``flow/scripts/skew.tcl`` after ``eco.tcl``. Each register within 4 ps of a setup miss at SS
whose data inputs keep enough hold slack at every corner, and whose launched paths enough setup slack, takes its clock
from a buffer of its own on its leaf net; only the new buffers move, their nets are routed, the layout is extracted again,
and the result is kept only if setup gains and hold, slew and capacitance hold. It was run on a copy of run 15's routed
top (build/top/q), whose ECO result is unchanged.

- First form, a BUFx4 and registers within 8 ps: 20 registers on 7 buffers, flow setup -15.3 to +6.6 ps, hold +7.9 to
  +2.5 ps, 0 router markers, 14.2 minutes. Sign-off (``build/signoff/sarnen_cpr_q``) passed setup (+4.3 ps), hold
  (+2.5 ps at FF), DRC, LVS, IR and levels, and failed port skew::

      fail port_skew/func/SS/clk: 0.060975 ns (at most 0.05555), u_config.u_input.down_data[8]$_DFFE_PP_/CLK at 0.7371,
        mean 0.6761; 9 of 379 port registers over

  The BUFx4 added 32 ps at FF (about 60 ps at SS) on six registers, twice what was assumed.
- Second form, a BUFx6f and registers within 4 ps: 7 registers on 4 buffers (``down_data[6]``, ``[10]``, ``[8]``,
  ``[4]``, ``[7]`` and two of the combiner's ``g_coeff[7].product_sum`` registers), flow setup -15.3 to +3.9 ps, hold
  +7.9 to +8.4 ps, 0 router markers, 16.1 minutes.

Sign-off of the second form (``signoff run signoff/sarnen_cpr.toml -D flow=build/top/q --record``,
``build/signoff/sarnen_cpr_q2``)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS sarnen_cpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +2.2 ps at SS (the configuration output link, ``cfg_out_ready`` into ``u_config.u_output``), hold
+7.7 ps at FF and +28.5 ps at TT, port skew 47.3 ps, clock slew 29.5 ps, static IR drop 0.91%, 0 DRC violations. The
levels check passed against the partition's run 15 (``SIGNOFF PASS``, recorded).

Own checks on the same layout:

- flat timing (``check-flat-timing``): the functional mode misses at SS, by 3.8 ps from ``cfg_in_data[14]`` (a register
  of the link that the step left alone at +5.6 ps in the flow's timing) and 3.5 ps from ``cfg_in_data[6]``, 10 endpoints
  in all, and by 0.7 ps from ``dm1_ready`` into ``u_sc1/u_fifo.write_pointer[0]``, where sign-off reads +6.5 ps on the
  partition's view at ``u_sc1/out_ready``. Hold is +0.6 ps at FF (``cfg_id[2]``), +0.8 ps in shift. Flat timing's mean
  clock (677.4 ps at SS) lies after the top's (676.1 ps), and the partitions' registers count in it.
- clock levels pass: port registers 45.6 ps (SS) and 44.3 ps (FF) from the flat mean, partitions' registers within
  10.2 ps of it.
- summed IR drop 1.121% VDD and 1.156% VSS, final targets (SLVT 0.8%, 1,243 of 3,731 M7 tracks kept), chip connection
  points, loop latency and scan shift pass.

The flat misses are left as they stand: the link's could go with a larger setup target in the skew step, which the port
skew limits (9 port registers went over with the BUFx4), and the crossing's lies inside the partition, behind a view that
reads 7 ps better than flat timing.

The outline-change revision's ECO
---------------------------------

Run 15's shrunk top had met 971 router markers in its ECO's first pass. Its log shows why the count stood still: the
first ``detailed_route`` call stopped in its second iteration with DRT-1231 (``Pin _37188_/A does not have access
point``), the ECO took that net's wires out and called the router again, and the second call came down from 12,910 to
971 markers and then ran 62 iterations of 0 seconds each without mending any. The ECO now also takes out the wires of every
net that the stopped call had set out to route (commit e2e136c). The shrunk top's run with that change showed the guess
wrong: the stopped call had written no wire (``0 routed by the stopped call``), so the second call starts from the same
database as the first.

Run 16's shrunk top (``build/top/o/sarnen_cpr_shrunk``: run 15's shrunk route, this flow's final stage) repeated run 15's
first pass exactly: 11,934 and 1,128 markers, DRT-1231 on the same pin, 12,910 down to 971, then 971 for the rest of the
router's iterations. Taking out and routing again the 653 nets that the markers name gave 971 again. What holds these
markers is not known; the base's ECO, on the same scripts, reached 0 in seven iterations. The stage's last resort, routing
every net again along the updated guides, came to 971 too, after 11,633 in its first iteration::

    ECO pass 1: setup WNS -17.0 ps and TNS -85.8 ps with scan_en at 0, hold WNS -0.0 ps, 2 slew and 0 capacitance
      violators, 1070 cells added, 307 resized, 0 removed, 29339 nets routed again, 971 markers, 117.8 min

Of the 971 markers, 904 lie where no cell was added, moved or resized against the shrunk top's ``5_route.odb``, whose own
detailed route had ended with none; 58 lie at new cells and 9 at moved or resized ones. The second pass met 971 again and
was routing every net again when this record was written. The markers come from something that the ECO's session does
and the flow's detailed-route stage does not, with the same router arguments; it was not found.

A clean checkout (``make signoff``)
-----------------------------------

``make signoff NUM_CORES=7`` was started on a clean clone of commit 9a6ec77 with an empty build folder. The partition's
``6_final.def`` came out equal to run 15's, and the top's ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb`` equal to run
15's (MD5). The top's ECO repeated run 15's passes figure for figure (-24.3 and -15.3 ps), the skew step gave +3.9 ps
with 7 registers on 4 buffers as on the copy, and the top's ``6_final.def`` and ``6_final.v`` are equal to run 16's. So
run 16's signed-off layout is the one that the committed flow builds. The shrunk top of the same run met the same 971
markers, and the run had not finished when this record was written; its sign-off and own checks did not run.
